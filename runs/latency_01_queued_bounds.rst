Run latency_01: bounds of the queued latencies and port timings
===============================================================

The interface description gave the queued latencies and the rate of
back-to-back 32 x 32 units as "about" figures, and left several port
timings unstated. This run turned each into a bound or an exact rule, on
the RTL of commit ``13959c7`` (rejected new units drained before they
retire).

What was run
------------

The locked bench was built with Verilator at ``LANES`` 6 to 10 and ran all
12 runs of ``design.json`` at each count. Every figure equals that of run
``lanes_01``, and every run passes but the workload run at 6 and 7 lanes,
which misses the 1,024-cycle forward side as before.

.. list-table::
   :header-rows: 1

   * - lanes
     - 16 x 16 forward side
     - 4 x 4 idle
     - 4 x 4 behind 16 x 16
     - 4 x 4 behind 32 x 32, from the descriptor
     - 32 x 32 spacing
   * - 6
     - 1,376
     - 91
     - 2,470
     - 19,553
     - 19,458
   * - 7
     - 1,184
     - 93
     - 2,135
     - 16,868
     - 16,771
   * - 8
     - 1,024
     - 80
     - 1,841
     - 14,712
     - 14,628
   * - 9
     - 928
     - 83
     - 1,681
     - 13,178
     - 13,091
   * - 10
     - 832
     - 84
     - 1,522
     - 11,931
     - 11,843

A harness of the slice alone (not kept in the repository) drove the ports a
quarter period after each edge, at the bench's clocks, and traced the pass
starts and slot releases. A sweep of 1,600 runs over ``LANES`` 6 to 10 took
1 to 4 new 16 x 16 units or 1 to 3 new 32 x 32 units ahead of a 4 x 4 unit,
with reuse variants, idle gaps of 0 to 4 cycles between beats, the 4 x 4
descriptor 0 to 30 cycles ahead of its beats, and a 4 x 4 or 16 x 16 unit
before. Single runs took 7 units ahead.

Bounds
------

Each constant is the sum of the largest latency of each schedule step over
``LANES`` 6 to 10:

* behind a 16 x 16 unit: its row pass starts 4 cycles before the 4 x 4
  unit's first beat, its second pass 1.5 ``P16`` plus 14 to 30 cycles after
  its column pass, and the 4 x 4 unit's last ``rec_`` beat ``P16`` plus 39 to
  45 cycles after that, so at most ``3.5 * P16 + 71``;
* between back-to-back 32 x 32 units: the passes, 14 to 45 and 14 to 15
  cycles of latency, and 263 cycles of allocation and 128 beats, so at most
  ``3.5 * P32 + 323``;
* behind a 32 x 32 unit: 265 cycles from its descriptor to its row pass, the
  spacing steps, 2 cycles from the release to the 4 x 4 unit's first beat,
  and the idle latency of at most 93 cycles, so at most ``3.5 * P32 + 420``.

Every run of the sweep met the bounds, and the largest figures came at no
gap and no lead, where they equal the bench's. At 9 lanes each further
16 x 16 unit added 816 to 927 cycles and each further 32 x 32 unit 13,090.
A 16 x 16 unit behind a 32 x 32 unit added about 1,700 cycles, so the
interface gives bounds for units of one size only.

Port timings
------------

.. list-table::
   :header-rows: 1

   * - rule of the interface description
     - seen in the harness
   * - a rejection is counted at the second edge after the descriptor is
       taken
     - taken at edge 72, ``ERR_COUNT`` changed at edge 74
   * - ``desc_ready`` after a core reset, at most 4 ``cfg_clk`` cycles and 1
       ``core_clk`` cycle after the release
     - 400 random steps with 8-cycle resets: at most 10.37 ns; 3.77 ns after
       60-cycle resets
   * - a request still high when a register reset ends is served
     - 200 random steps: ``cfg_ack`` at the fifth ``cfg_clk`` edge after the
       release every time, no write lost
   * - ``ERR_COUNT`` and ``UNIT_COUNT`` kept by a register reset
     - 2 and 3 before and after
   * - exact rule of ``desc_ready`` with room
     - held in each of 64,388 cycles; a copy of the check with six in place
       of seven descriptors failed at once
   * - a settings transfer within 6 ``cfg_clk`` and 4 ``core_clk`` cycles
       outside a core reset
     - 600 steps with core resets near a write: at most 18.57 ns against
       27.77 ns, and 28.0 ns in one case when the time in reset was counted
   * - a rejected new unit's ``rec_`` error beat after its last drained beat
     - beats taken from cycle 76 to 2,870, ``coef_`` error beat at 79,
       ``rec_`` error beat at 2,878
   * - a rejected new unit needs no room in the sample memories
     - a rejected 16 x 16 unit's 32 beats taken while a 32 x 32 unit held all
       four slots

Not covered
-----------

The bench does not measure the further units ahead, which only the sweep
saw. A settings write that meets a transfer in flight took up to 32 ns from
its acknowledge to ``SETTINGS_BUSY`` low, which the 6 + 4 cycle bound does
not cover and the interface describes only as a wait for the first
transfer. Withdrawn sample beats were checked from the RTL only.
