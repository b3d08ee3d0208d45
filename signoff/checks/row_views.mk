# Slices in a row, from the committed views

ROW_VIEWS_WORK := build/checks/row_views
ROW_NOTES := doc/integration.rst
ROW_LIBERTY := --liberty mission:SS=views/$(TOP)_ss.lib --liberty mission:FF=views/$(TOP)_ff.lib \
               --liberty compact:SS=views/$(TOP)_compact_ss.lib --liberty compact:FF=views/$(TOP)_compact_ff.lib
ROW_KIT := --tracks $(ASAP7)/openRoad/make_tracks.tcl --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
           --cell-lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The mission's part is no multiple of the x step wide, so its slices stand at the pitches that the notes give
# (Placement grid): on the tracks, and on the tracks and the site grid
MISSION_ROW_PITCH := 145.728
MISSION_SITE_ROW_PITCH := 146.88

.PHONY: row-views-checks liberty-figures liberty-figures-bad liberty-figures-bad-notes liberty-figures-bad-liberty \
        pin-tracks pin-tracks-bad

# every check of this file, each with its bad input
row-views-checks: liberty-figures liberty-figures-bad pin-tracks pin-tracks-bad

# Keep the logs of the bad inputs with the rest of this build folder
liberty-figures-bad-notes liberty-figures-bad-liberty pin-tracks-bad: CHECK_WORK := $(ROW_VIEWS_WORK)

# latency and hold at the pin
liberty-figures:
	@echo "== latency and hold of the integration notes against the Liberty views"
	python3 signoff/checks/liberty_figures.py --notes $(ROW_NOTES) $(ROW_LIBERTY)

liberty-figures-bad: liberty-figures-bad-notes liberty-figures-bad-liberty

# Raise the latest core_clk arrival of the mission's part at FF by 1 ps in a copy of the notes
liberty-figures-bad-notes:
	@echo "== latency and hold of a copy of the notes with one figure changed"
	mkdir -p $(ROW_VIEWS_WORK)
	sed 's/^     - 130\.3 ps$$/     - 131.3 ps/' $(ROW_NOTES) > $(ROW_VIEWS_WORK)/integration_bad.rst
	test "$$(diff $(ROW_NOTES) $(ROW_VIEWS_WORK)/integration_bad.rst | grep -c '^>')" -eq 1
	@$(call expect-miss,python3 signoff/checks/liberty_figures.py --notes $(ROW_VIEWS_WORK)/integration_bad.rst \
	    $(ROW_LIBERTY),liberty-figures-bad-notes,row mission's core_clk FF: latest)

# Raise one entry of the hold table of desc_tag[0] at FF by 5 ps in a copy of the view, at a clock slew of 20 ps
ROW_BAD_LIBERTY := $(ROW_VIEWS_WORK)/$(TOP)_ff_bad.lib

liberty-figures-bad-liberty:
	@echo "== latency and hold of the notes against a copy of the fast view with one table entry changed"
	mkdir -p $(ROW_VIEWS_WORK)
	sed 's/"86\.94,85\.64,84\.34,81\.93,/"91.94,85.64,84.34,81.93,/' views/$(TOP)_ff.lib > $(ROW_BAD_LIBERTY)
	test "$$(diff views/$(TOP)_ff.lib $(ROW_BAD_LIBERTY) | grep -c '^>')" -eq 1
	@$(call expect-miss,python3 signoff/checks/liberty_figures.py --notes $(ROW_NOTES) \
	    $(subst views/$(TOP)_ff.lib,$(ROW_BAD_LIBERTY),$(ROW_LIBERTY)),liberty-figures-bad-liberty,\
	    row mission's desc_.* core_clk FF)

# pins on the routing tracks in a row of four
pin-tracks:
	@echo "== pins of the mission's part on the tracks, row pitch $(MISSION_ROW_PITCH) um"
	python3 signoff/checks/pin_tracks.py views/$(TOP).lef $(ROW_KIT) --pitch $(MISSION_ROW_PITCH)
	@echo "== pins of the mission's part on the tracks and the site grid, row pitch $(MISSION_SITE_ROW_PITCH) um"
	python3 signoff/checks/pin_tracks.py views/$(TOP).lef $(ROW_KIT) --pitch $(MISSION_SITE_ROW_PITCH) --on-sites
	@echo "== pins of the compact part on the tracks and the site grid, abutted"
	python3 signoff/checks/pin_tracks.py views/$(TOP)_compact.lef $(ROW_KIT) --on-sites

# A row at y = 4.32 um is on the site rows but puts every M6 pin half a track off
pin-tracks-bad:
	@echo "== pins of the mission's part in a row at y = 4.32 um"
	@$(call expect-miss,python3 signoff/checks/pin_tracks.py views/$(TOP).lef $(ROW_KIT) --pitch $(MISSION_ROW_PITCH) \
	    --y 4.32,pin-tracks-bad,256 on M6 up to 0.032 um)
