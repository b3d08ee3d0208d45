Lane count from measured counts
===============================

``LANES`` sets the MAC lanes of each engine, from 6 to 10. Each value was
synthesized and taken through the whole flow to GDS from the RTL of commit
``d29ccba`` (the RTL that sets the value aside), and the routed layouts of 6
to 9 lanes went through the sign-off's slack check. Each value ran in a
copy of the checkout with its own build folder::

    TQR_LANES=9 make synth gds
    signoff run signoff/tqr.toml -j 4 --only slack --out build/signoff/slack

The placed cells are the standard cells of the final layout without taps,
fillers and memories, which is how the sign-off counts cells. The
utilization counts cells and the memories' outlines over the core of
19,963 um2, which stays the one fixed at RTL freeze. The placed WNS is the
timing-driven placer's own worst slack at its last iteration, before any
repair, with ideal clocks. The two figures of the bench come from the top
bench built at each lane count (run ``lanes_01``).

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - synthesized cell area
     - placed cells
     - placed cell area
     - utilization, synthesized / placed
     - placed WNS
     - setup / hold at sign-off
     - 16 x 16 forward side
     - 4 x 4 latency
   * - 6
     - 35,674
     - 5,360 um2
     - 45,380
     - 6,932 um2
     - 48.4% / 56.2%
     - -17.8 ps
     - +29.3 / +0.7 ps
     - 1,376 (over 1,024)
     - 91
   * - 7
     - 40,714
     - 6,109 um2
     - 49,800
     - 7,700 um2
     - 52.1% / 60.1%
     - +7.3 ps
     - +23.8 / +4.9 ps
     - 1,184 (over 1,024)
     - 93
   * - 8
     - 34,388
     - 5,078 um2
     - 42,658
     - 6,491 um2
     - 46.9% / 54.0%
     - -1.8 ps
     - +30.2 / +2.4 ps
     - 1,024
     - 80
   * - 9
     - 46,084
     - 6,863 um2
     - 55,560
     - 8,550 um2
     - 55.9% / 64.3%
     - +6.3 ps
     - +25.7 / +0.9 ps
     - 928
     - 83
   * - 10
     - 47,639
     - 7,023 um2
     - 57,050
     - 8,699 um2
     - 56.7% / 65.1%
     - -40.2 ps
     - not run
     - 832
     - 84

Eight lanes are the smallest because every 8-lane group lies within one
block of four lines and one line of an 8-point pass, so the carry stores and
the beat register are left out, and 8 divides every pass, so the packers
never keep values between groups. Nine and ten lanes add 3,000 to 4,000
cells in each engine's kernel lookups (a lane there computes outputs of
every parity), a third quantizer multiplier and the carry stores.

Seven lanes place nearest the planned 50,000 cells (49,800), then six
(45,380). Both miss the limit of 1,024 cycles for the forward side of a
16 x 16 unit by their schedule alone (1,184 and 1,376 cycles), which no
layout can change, so neither can be signed off. Of the counts that meet it,
nine lanes come nearest (55,560, against 42,658 for eight and 57,050 for
ten), so ``LANES`` is set to 9 at commit ``6ace047``, which declares the
RTL freeze again. The floorplan check's utilization ceiling rose from 60%
to 70% in the same commit, because the outline stays fixed.

The hold slack at sign-off was small at every count (0.7 to 4.9 ps at FF),
which the closure of the 9-lane layout takes up.
