Timing ECO on the signed-off routed database
============================================

``make eco`` ran the scripted ECO stage (``flow/eco.tcl``) on the final
database of run ``signoff_02`` in 17 seconds on 8 threads. The stage times the
routed layout with extracted parasitics, repairs setup and hold to the flow's
margins with the fillers out of the way, legalizes only new and resized cells,
routes again every net whose pins changed, fills and reconnects the supplies.

::

   worst slack max 20.94        (before, the flow's own timing at the slow corner)
   worst slack min 6.08
   [INFO RSZ-0032] Inserted 1046 hold buffers.
   eco: 4270 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 21.18        (after)
   worst slack min 12.55

The layout of ``signoff_02`` already meets every target, so the ECO result
(``7_eco``) is not handed to sign-off: the stage exists for violations that
a later layout leaves after routing. The repair works to the flow's hold
margin of 10 ps, which is why it added hold buffers where sign-off found
+7.3 ps. The ECO database was not signed off.
