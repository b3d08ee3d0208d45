TQR slice interface
===================

The slice has two clock domains. Every port except the register port and
``cfg_clk`` itself is sampled or launched on the rising edge of
``core_clk``. The register port runs on ``cfg_clk``. The arithmetic that
turns samples into coefficients and reconstructed samples is given in the
arithmetic description, and the internal schedule in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 4 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor offered
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor taken when both are high; driven by a flop
   * - ``desc_width``
     - in
     - 2
     - core
     - unit width code: 0 = 4, 1 = 8, 2 = 16, 3 = 32
   * - ``desc_height``
     - in
     - 2
     - core
     - unit height code, same coding
   * - ``desc_split_kind``
     - in
     - 2
     - core
     - 0 = no split, 1 = half, 2 = quarter, 3 = reserved (illegal)
   * - ``desc_split_dir``
     - in
     - 1
     - core
     - 0 = vertical split (the region is a column band), 1 = horizontal
       split (a row band)
   * - ``desc_split_pos``
     - in
     - 1
     - core
     - 0 = first band (left or top), 1 = last band (right or bottom)
   * - ``desc_intra``
     - in
     - 1
     - core
     - the unit is intra predicted
   * - ``desc_implicit``
     - in
     - 1
     - core
     - implicit-selection flag: DST-VII in both directions
   * - ``desc_qp``
     - in
     - 7
     - core
     - quantization parameter, 0 to 79
   * - ``desc_reuse``
     - in
     - 1
     - core
     - use the held residuals and prediction; no sample beats follow
   * - ``desc_tag``
     - in
     - 8
     - core
     - returned with every output beat of the unit
   * - ``smp_valid``
     - in
     - 1
     - core
     - sample beat offered
   * - ``smp_ready``
     - out
     - 1
     - core
     - sample beat taken when both are high; driven by a flop
   * - ``smp_orig``
     - in
     - 80
     - core
     - 8 original samples, 10 bits each, sample ``i`` in bits
       ``10*i+9:10*i``
   * - ``smp_pred``
     - in
     - 80
     - core
     - 8 prediction samples, same packing
   * - ``coef_valid``
     - out
     - 1
     - core
     - coefficient beat; the sink takes it in the same cycle
   * - ``coef_data``
     - out
     - 64
     - core
     - 4 levels, 16-bit two's complement, level ``i`` in bits
       ``16*i+15:16*i``
   * - ``coef_last``
     - out
     - 1
     - core
     - last coefficient beat of the unit
   * - ``coef_error``
     - out
     - 1
     - core
     - the unit's descriptor was rejected; ``coef_data`` is zero
   * - ``coef_tag``
     - out
     - 8
     - core
     - the unit's tag
   * - ``rec_valid``
     - out
     - 1
     - core
     - reconstruction beat; the sink takes it in the same cycle
   * - ``rec_data``
     - out
     - 80
     - core
     - 8 reconstructed samples, 10 bits each, packed as ``smp_orig``
   * - ``rec_last``
     - out
     - 1
     - core
     - last reconstruction beat of the unit
   * - ``rec_error``
     - out
     - 1
     - core
     - the unit's descriptor was rejected; ``rec_data`` is zero
   * - ``rec_tag``
     - out
     - 8
     - core
     - the unit's tag
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - register request
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 = write, 0 = read
   * - ``cfg_addr``
     - in
     - 8
     - cfg
     - byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - one-cycle acknowledge of a request
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``cfg_ack`` is high, zero otherwise
   * - ``pt_in_valid``
     - in
     - 1
     - core
     - pass-through beat valid
   * - ``pt_in_data``
     - in
     - 256
     - core
     - pass-through beat
   * - ``pt_out_valid``
     - out
     - 1
     - core
     - ``pt_in_valid`` two cycles later
   * - ``pt_out_data``
     - out
     - 256
     - core
     - the last beat that entered with ``pt_in_valid`` high, two cycles
       later
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 24
     - both
     - scan chain inputs; chain 0 is clocked by ``cfg_clk``, chains 1 to
       23 by ``core_clk``
   * - ``scan_out``
     - out
     - 24
     - both
     - scan chain outputs

Every output is driven by a flop. Every input reaches its first flop
through at most a handshake qualifier, an enable or the register address
decode, and ``pt_in_*`` goes straight to the first pass-through stage. The sink of ``coef_*`` and the sink of ``rec_*`` have no
ready: each must take one beat in every cycle in which its valid is high.
This is an integration rule of the slice. While ``coef_valid`` is low,
``coef_data``, ``coef_last``, ``coef_error`` and ``coef_tag`` are zero, and
the same holds for the ``rec_*`` outputs while ``rec_valid`` is low.

Descriptors
-----------

A descriptor is taken in a cycle in which ``desc_valid`` and
``desc_ready`` are both high. ``desc_valid`` may fall, and the fields may
change, in any cycle before the descriptor is taken. The slice holds up to
eight descriptors between acceptance and the last output beat of their
units. Outside a core reset, ``desc_ready`` is high in a cycle exactly
when, in the cycle before, the core held the register settings (see
*Resets*) and at most six descriptors were in use, or seven were and
``desc_ready`` was low. A descriptor counts as in use from the cycle after
the one in which it is taken up to the cycle of its last ``rec_`` beat. So
``desc_ready`` is low while all eight are in use, and high at most every
other cycle while seven are. Units are processed and leave strictly in the
order of their descriptors.

The unit is ``W`` x ``H`` samples, with ``W`` and ``H`` from the width and
height codes. A split selects a region of the unit:

.. list-table::
   :header-rows: 1

   * - kind
     - dir
     - region size (w x h)
     - region origin (x0, y0), pos 0
     - pos 1
   * - none
     - any
     - W x H
     - (0, 0)
     - (0, 0)
   * - half
     - vertical
     - W/2 x H
     - (0, 0)
     - (W/2, 0)
   * - half
     - horizontal
     - W x H/2
     - (0, 0)
     - (0, H/2)
   * - quarter
     - vertical
     - W/4 x H
     - (0, 0)
     - (3W/4, 0)
   * - quarter
     - horizontal
     - W x H/4
     - (0, 0)
     - (0, 3H/4)

With no split, ``desc_split_dir`` and ``desc_split_pos`` are ignored. Only
the region is transformed and quantized. Outside the region the residual is
taken as zero, so the reconstruction there equals the prediction.

A descriptor with ``desc_reuse`` low is a new unit. Its ``W*H/8`` sample
beats follow on ``smp_*``. A new unit that is accepted as legal becomes the
held unit, and stays held until the next legal new unit is accepted. A
descriptor with ``desc_reuse`` high runs again on the held unit's
residuals and prediction, with its own split, selection flags, QP and tag.
No sample beats belong to it.

A descriptor is illegal, and is rejected, if any of these holds:

.. list-table::
   :header-rows: 1

   * - code
     - condition
   * - 1
     - ``desc_split_kind`` is 3
   * - 2
     - the split region is narrower or lower than 4 samples (a half split of
       4, a quarter split of 4 or 8)
   * - 3
     - ``desc_qp`` is greater than 79
   * - 4
     - ``desc_implicit`` is set together with a split
   * - 5
     - ``desc_implicit`` is set and the unit has a side of 32, or
       ``desc_intra`` is clear, or ``CONTROL.IMPLICIT_EN`` is clear
   * - 6
     - ``desc_reuse`` is set and no unit is held
   * - 7
     - ``desc_reuse`` is set and the width or height code differs from the
       held unit's

The checks are made when the descriptor is accepted, in code order, and the
lowest failing code is counted. A rejected new unit still has its
``W*H/8`` sample beats taken and discarded. A rejected reuse has none.
Each rejected descriptor gives exactly one beat on ``coef_*`` and one on
``rec_*``, in its place in the unit order, with ``_last`` and ``_error``
set, its tag, and zero data. A rejected new unit's ``coef_`` error beat can
leave before its discarded beats have all been taken, but its ``rec_``
error beat leaves only after the last of them has been taken. The rejection
is counted at the second ``core_clk`` edge after the edge at which the
descriptor is taken, which increments ``ERR_COUNT`` and sets ``ERR_FLAG``.
A rejected descriptor never changes the held unit.

The settings that a unit uses (``CONTROL``, ``DEADZONE``) are the core's
copy at the cycle in which its descriptor is accepted. A register write
made while units are queued or in flight does not affect them.

Sample beats
------------

A sample beat is taken in a cycle in which ``smp_valid`` and ``smp_ready``
are both high. ``smp_valid`` may fall, and ``smp_orig`` and ``smp_pred``
may change, in any cycle before the beat is taken. Beats belong to the new
units in descriptor order. A unit's beats cover the unit in raster order, 8
samples a beat. For ``W`` of 8 or more, a beat is 8 consecutive samples of
one row, ``x`` = ``8j`` to ``8j+7``. For ``W`` = 4, a beat is two rows:
samples 0 to 3 are row ``2j`` and samples 4 to 7 row ``2j+1``.

``smp_ready`` is high only when the first new unit that still lacks beats
has been accepted and has room in both sample memories. A rejected new
unit needs no room, because its beats are not written. The slice takes at
most one beat in two cycles. A beat offered before its descriptor is
accepted waits.

The residual memory and the prediction memory each hold 256 words of four
16-bit samples, in four slots of 64 words. A unit of up to 64 words (up to
16 x 16, 32 x 8 or 8 x 32) takes one slot, 32 x 16 and 16 x 32 take two
aligned slots, and 32 x 32 takes all four. A unit's slots are released when
its reconstruction has read its prediction, no queued or running reuse
refers to it, and it is no longer the held unit. So the beats of a 32 x 32
new unit are taken only after the previous unit and every reuse of it have
read their prediction. Back-to-back 32 x 32 units therefore leave one every
13,091 cycles when their beats are offered at once (256 cycles of beats,
three and a half passes of 3,648 cycles and their latency, as worked out in
the specification), not one every 7,296 cycles, the forward side that the
engines could give. Units of up to 16 x 16 are taken while up to three
earlier units are still being processed.

Output beats
------------

For a legal unit, ``coef_*`` carries the region's ``w*h`` levels in
``w*h/4`` beats, in column order: for each region column ``k`` from 0 to
``w-1``, the beats for rows ``m`` = ``4j`` to ``4j+3``, ``j`` from 0 to
``h/4-1``, level ``m`` of the beat in lane ``m-4j``. Here ``k`` is the
horizontal and ``m`` the vertical frequency. ``coef_last`` marks the last
beat.

``rec_*`` carries the whole unit, ``W*H/8`` beats, in the same raster order
and packing as the sample beats, and ``rec_last`` marks the last beat. The
coefficient stream of a unit ends before its reconstruction stream ends.
Beats of one stream need not be consecutive: gaps of any length can occur
between them.

Rates and latency
-----------------

A stream of 16 x 16 units leaves one unit every 928 cycles, counted
between the first ``coef_`` beats of consecutive units. The first two
units after an idle slice are 929 cycles apart. A 4 x 4 unit that
enters an idle slice (no unit queued or in flight) leaves its last ``rec_``
beat at most 120 cycles after its first sample beat is taken. A unit
queued behind others waits for them. The specification works out these
cases from the schedule for every lane count, and the bench measures them.
The bounds below are those of the slice's 9 lanes for a 4 x 4 unit whose
only units ahead are ``n`` new units of one size (``n`` at most 7), with
every beat offered as soon as the slice can take it. The last column gives
the figures of run ``lanes_01``:

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - case
     - cycles, at most
     - measured
   * - 4 x 4 unit in an idle slice, first sample beat to last ``rec_`` beat
     - 120
     - 83
   * - 4 x 4 unit behind ``n`` 16 x 16 units, first sample beat to last
       ``rec_`` beat
     - 1,695 + 928 (``n`` - 1)
     - 1,681 for ``n`` = 1
   * - 4 x 4 unit behind ``n`` 32 x 32 units, descriptor to last ``rec_``
       beat (its beats wait for the slots)
     - 13,188 + 13,091 (``n`` - 1)
     - 13,178 for ``n`` = 1
   * - back-to-back 32 x 32 units, between their first ``coef_`` beats
     - 13,091
     - 13,091

Pass-through
------------

``pt_out_valid`` equals ``pt_in_valid`` delayed by exactly two ``core_clk``
cycles. ``pt_out_data`` equals the ``pt_in_data`` of the latest beat that
entered with ``pt_in_valid`` high, delayed by two cycles, and holds while
no new beat arrives. The path has no reset. A core reset does not disturb
it while ``core_clk`` runs. Its value after power-up, before the first beat
has passed, is undefined.

Register port
-------------

A request starts when ``cfg_req`` rises and holds ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable until ``cfg_ack``. The slice raises
``cfg_ack`` for one cycle, two ``cfg_clk`` cycles after it first samples
``cfg_req`` high. The requester must drop ``cfg_req`` in the cycle after
``cfg_ack``, and may raise it again one cycle later. A read returns the
register in ``cfg_rdata`` during the ``cfg_ack`` cycle. A write takes
effect at the same edge, and ``cfg_rdata`` stays zero in a write's
``cfg_ack`` cycle. From the fourth ``cfg_clk`` edge after ``cfg_rst_n`` is
asserted until three cycles after it is released, ``cfg_ack`` stays low and
a request waits. Addresses that no register uses read as zero and ignore
writes, and are acknowledged as usual. ``cfg_addr[1:0]`` is ignored.

The register file described here is revision 2, which release 1.1
delivers. Its differences from revision 1 of release 1.0 are listed at the
end of this section.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x54515202
     - slice identification and revision
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``IMPLICIT_EN``: the stream uses implicit selection, so parity
       adjustment is made (see the arithmetic description) and
       ``desc_implicit`` is allowed. Other bits read 0
   * - 0x08
     - ``DEADZONE``
     - RW
     - 0x005500AB
     - bits 8:0 intra dead-zone offset, bits 24:16 inter dead-zone offset,
       in units of 1/512. Other bits read 0
   * - 0x0C
     - ``STATUS``
     - RO
     - see below
     - bit 0 ``SETTINGS_BUSY``: a settings transfer to the core is under
       way. Bit 1 ``CORE_READY``: the core holds the current settings.
       Bit 2 ``ERR_FLAG``, the same value as bit 0 of ``ERR_FLAG``
   * - 0x10
     - ``ERR_FLAG``
     - RW1C
     - 0 after a core reset, kept by a register reset
     - bit 0 is set when a descriptor is rejected and stays set until it is
       cleared. Writing 1 to bit 0 clears it for the rejections that
       ``ERR_COUNT`` showed at the write (see *Error flag*). Writing 0 has
       no effect. Other bits read 0
   * - 0x14
     - ``ERR_COUNT``
     - RO
     - 0 after a core reset, kept by a register reset
     - bits 15:0 rejected descriptors since the last core reset, wrapping
   * - 0x18
     - ``UNIT_COUNT``
     - RO
     - 0 after a core reset, kept by a register reset
     - bits 15:0 units whose last ``rec_`` beat has left since the last
       core reset, rejected units included, wrapping

After a register reset, ``STATUS`` reads 0x00000001, or 0x00000005 when
the error flag is set, while the reset values are being sent to the core.
Once the core holds them it reads 0x00000002, or 0x00000006 with the flag
set.

``ERR_COUNT`` and ``UNIT_COUNT`` are counted in the core domain and reach
the register file through Gray-coded synchronizers, so a read reflects the
core count of about three ``cfg_clk`` cycles earlier. A core reset sets
both counts to 0, which can change several bits of a Gray code at once.
Note that a read of either count acknowledged at the third or fourth
``cfg_clk`` edge after ``core_rst_n`` is asserted may therefore return a
value that the core never held, and a write of 1 to ``ERR_FLAG`` at that
edge carries that value. A read from the fifth edge returns 0 until the
core counts again. Such a clear has no effect, for the reasons given
under *Error flag*.

Error flag
~~~~~~~~~~

The error flag is a register in the core domain. It is set in the core
cycle in which a rejected descriptor is counted, in the same cycle as
``ERR_COUNT`` counts it, and it is cleared by a clear or by a core reset.
``ERR_FLAG`` bit 0 and ``STATUS`` bit 2 read it through a two-stage
synchronizer, so, like the counts, a read reflects the core of about three
``cfg_clk`` cycles earlier.

Writing 1 to ``ERR_FLAG`` starts a clear. The clear carries the count that
``ERR_COUNT`` shows at the write, which is the value that a read
acknowledged in the same cycle would return. The register file sends this
count to the core with a clear request, over a request and acknowledge
handshake with two-stage synchronizers in both directions. The core acts
once for each request. It clears the flag only if its own error count
still equals the count of the clear and no rejection is counted in that
cycle, so a rejection that is not in the count of the clear keeps the flag
set. A rejection counted in the last two ``cfg_clk`` cycles before the
write's ``cfg_ack`` (8 or 9 ``core_clk`` cycles) is never in that count,
one counted in the ``cfg_clk`` cycle before those (4 or 5 ``core_clk``
cycles) may be, and one counted earlier always is.

To handle rejections without losing one:

1. Write 1 to ``ERR_FLAG``.
2. Read ``ERR_COUNT``, and handle the rejections up to that count.
3. Read ``ERR_FLAG`` at least 11 ``cfg_clk`` cycles after the write's
   ``cfg_ack`` (the bound below). If it reads 1, more descriptors were
   rejected after the count that the clear carried, so start again at
   step 1.

Do not read ``ERR_COUNT`` only before the write. A rejection counted
between that read and the write is in the count of the clear, so the clear
removes it from the flag although you have not seen it.

One clear handshake is in flight at a time. The register file can raise the
next clear request at most 8 ``cfg_clk`` cycles after the previous one
rose, not counting the time in which a core reset is in effect. A write of 1
that comes while a handshake is in flight waits, and its clear is sent as
soon as that handshake ends, with its own count or with the count of a
later write of 1 that is also waiting. A write of 1 acknowledged in the
cycle in which a waiting clear starts joins that clear, which then carries
the new write's count and takes the times of the first case below. Apart
from the reset cases below, no write of 1 is lost.

A clear's delay is counted in ``cfg_clk`` edges after the write's
``cfg_ack``, up to a later read's ``cfg_ack``. When no rejection is
counted after the count that the clear carries, a read of ``ERR_FLAG`` or
``STATUS`` returns the flag clear within these bounds:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - the write of 1
     - the core acts within
     - a read returns 0 from
   * - meets no handshake in flight
     - 4 ``core_clk`` cycles
     - the fourth ``cfg_clk`` edge (16 ns)
   * - meets a handshake in flight
     - 7 ``cfg_clk`` + 4 ``core_clk`` cycles
     - the eleventh ``cfg_clk`` edge (44 ns)

A read inside the bound may still return 1. The bounds come from the
handshake, and they hold because four ``core_clk`` cycles (3.77 ns) are
shorter than one ``cfg_clk`` cycle. The clear request rises at the write's
acknowledge edge. The core's synchronizer passes it within 3 ``core_clk``
cycles, and the core acts and raises its acknowledge at the next edge,
before the next ``cfg_clk`` edge. The flag's synchronizer passes the new
value at the second or third ``cfg_clk`` edge after the write's, and a read
acknowledged at the fourth edge returns it. In the same way the register
file sees the core's acknowledge at the second or third edge after its
request rose and drops the request at the next edge. The core drops its
acknowledge before the following edge, and the register file sees it low
at the second or third edge after the request fell and raises the next
request at the edge after that, at most 8 edges after the previous
request. A waiting write waits at most for a handshake that started one
``cfg_clk`` cycle before its acknowledge, so its clear starts by the
seventh edge after that acknowledge and then takes the times of the first
case.

The flag after each reset is given below. The reset times are counted in
``cfg_clk`` edges after the assertion of ``core_rst_n``, up to the read's
``cfg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - ``ERR_FLAG``
     - ``STATUS``
   * - ``core_rst_n`` alone
     - reads 0 from the fifth ``cfg_clk`` edge after the assertion until
       the next rejection
     - bit 2 as ``ERR_FLAG``. Bit 1 reads 0 from the fifth ``cfg_clk``
       edge after the assertion until the core holds the settings again,
       and bit 0 is 1 while they are sent. It then reads 0x00000002
   * - ``cfg_rst_n`` alone
     - keeps its value, except that a waiting clear is dropped (see
       below)
     - 0x00000001, or 0x00000005 with the flag set, while the reset values
       are being sent, then 0x00000002 or 0x00000006
   * - both
     - reads 0 from the fifth ``cfg_clk`` edge after ``core_rst_n`` is
       asserted
     - 0x00000001 while the reset values are being sent, or 0x00000005
       while bit 2 still shows the flag from before the core reset, then
       0x00000002. The flag already reads 0 at the first access after the
       register reset if ``core_rst_n`` was asserted no later than
       ``cfg_rst_n``

A register reset drops a clear that is waiting, and keeps the value of a
clear that has been sent. A clear whose request has risen therefore always
reaches the core, because its request stays high for at least one
``cfg_clk`` cycle, longer than the four ``core_clk`` cycles in which the
core takes it and acts. It takes effect unless a core reset or the
hold-off below intervenes. A write of 1 that met a handshake in flight is
lost if the register reset takes effect (at the third or fourth
``cfg_clk`` edge after ``cfg_rst_n`` is asserted) before its clear starts,
which can be up to 7 ``cfg_clk`` cycles after its ``cfg_ack``. Such a
write may or may not take effect, so write 1 to ``ERR_FLAG`` again if it
reads 1 after the reset.

A core reset clears the flag, so you need no clear after one. Two rules
keep a clear that carries a count from before the reset from clearing a
rejection counted after it. The register file starts no clear, and drops a
waiting one, while it sees the core's settings invalid, which they are from
the core reset until the core holds the settings again. The core
acknowledges without effect every clear request that reaches it while its
settings are invalid, or in the 31 ``core_clk`` cycles after it leaves its
reset (at the second or third ``core_clk`` edge after ``core_rst_n`` is
released). A clear that the register file started before it saw the reset
reaches the core within about 20 ``core_clk`` cycles of the assertion of
``core_rst_n``, and the hold-off lasts until at least 39 cycles after it.
This assumes that ``cfg_clk`` is no slower than its 4 ns. A write of 1
whose clear falls in these windows has no effect, which loses no
rejection. The flag is 0 after the reset unless a descriptor has been
rejected since the core took the settings again, and such a rejection
keeps it set, so step 3 above reads 1 and you start again.

Settings transfer
~~~~~~~~~~~~~~~~~

``CONTROL`` and ``DEADZONE`` live in the register file. The core keeps its
own copy, which the register file sends over a request-acknowledge
handshake with two-stage synchronizers in both directions. A transfer is
started when either register is written, after a register reset, and when
the core reports that its copy is invalid, which it does from a core reset
until a transfer completes. A write during a transfer starts another one
when the first completes. ``STATUS.SETTINGS_BUSY`` is high from the write
until the core holds the value, and a unit accepted after that point uses the
new value. A transfer takes at most 6 ``cfg_clk`` cycles plus 4
``core_clk`` cycles, not counting the time in which a core reset is in
effect.

Note that when a core reset and a register reset overlap, the core can take
the settings that the register file held before its reset. It captures a
request that is still high when its own reset ends, either the transfer in
flight or one that the register file started on seeing the core's settings
invalid before the register reset took effect. Units accepted until the
reset values reach the core then run with those settings, although
``CONTROL`` and ``DEADZONE`` read their reset values, and ``ERR_FLAG`` and
``STATUS`` can show rejections that the reset values would not cause.
After both resets, issue the settings writes again, and rely on them once
``STATUS.CORE_READY`` reads 1.

Changes from revision 1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 delivers revision 1 of the register file. In revision 1 the
error flag is the comparison of the synchronized ``ERR_COUNT`` with a clear
point that the register file keeps, so a reset of either domain alone can
leave the flag set with no descriptor rejected since. Revision 2 keeps the
flag in the core domain instead.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - revision 1 (release 1.0)
     - revision 2 (release 1.1)
   * - ``ID``
     - 0x54515201
     - 0x54515202
   * - ``ERR_FLAG`` is set by
     - ``ERR_COUNT`` differing from the clear point
     - a rejected descriptor, only
   * - ``ERR_FLAG`` is cleared by
     - writing 1, which takes the clear point to ``ERR_COUNT``
     - writing 1, for the rejections that ``ERR_COUNT`` showed at the
       write and within the bound above, or a core reset
   * - ``ERR_FLAG`` after a core reset alone
     - set whenever the clear point was not 0
     - 0
   * - ``ERR_FLAG`` after a register reset alone
     - set whenever ``ERR_COUNT`` is not 0
     - kept, except that a waiting clear is dropped
   * - ``STATUS`` after a register reset, while the reset values are
       being sent
     - 0x00000001
     - 0x00000001, or 0x00000005 with the flag set
   * - ``ERR_COUNT``, ``UNIT_COUNT``, settings transfer
     - as specified
     - unchanged

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - clears
     - keeps
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - descriptor queue, held unit, sample memory ownership, both engines,
       all buffers' state, output valids, the core's settings copy, the
       error flag, ``ERR_COUNT``, ``UNIT_COUNT``
     - register file contents, pass-through path, memory contents (which are
       not read again before being written)
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - every register except ``ERR_FLAG``, ``ERR_COUNT`` and
       ``UNIT_COUNT`` to its reset value, the register port, a clear that is
       waiting to be sent
     - everything in the core domain, the error flag included. The core
       then receives the reset values of ``CONTROL`` and ``DEADZONE`` by a
       settings transfer between units

Each reset is asserted asynchronously at its port and reaches its flops
through a two-stage synchronizer of its own clock, so its flops are first
reset at the third or fourth edge of that clock after the assertion, and
run again from the third or fourth edge after the release.
Both resets may be asserted in any order and may overlap. At power-up
both must be asserted, and ``core_rst_n`` must stay asserted until at least
four ``cfg_clk`` cycles after ``cfg_rst_n`` was asserted, so that the
register file is in reset before the core first looks at the settings
transfer. Otherwise the core can take an unreset settings copy. From the
fourth ``core_clk`` edge after ``core_rst_n`` is asserted until the core
reset ends, ``desc_ready``, ``smp_ready``, ``coef_valid`` and
``rec_valid`` are low and beats offered on ``desc_*`` and ``smp_*`` are
not taken. A descriptor or beat taken in the cycles before is lost, as a
unit in flight is. After the core reset ends, ``smp_ready`` can rise once a
descriptor has been accepted, and ``desc_ready`` rises once the core holds
the settings. When no register reset or settings write overlaps the core
reset, that is at most 4 ``cfg_clk`` cycles plus 1 ``core_clk`` cycle
after ``core_rst_n`` is released. A unit in flight at a core reset is
lost, with no output, and the encoder sends it again. A register request
that is still high when a register reset ends is served then, with
``cfg_ack`` at the fifth or sixth ``cfg_clk`` edge after the release. A
core reset alone does not change the contents of the register file,
although ``ERR_FLAG``, ``ERR_COUNT``, ``UNIT_COUNT`` and
``STATUS``, which show the core's state, follow it. A register reset alone
leaves units in flight untouched, and they finish with the settings that
they were accepted with. The error flag after each reset is given under
*Error flag*.

Scan
----

In scan shift mode (``scan_en`` = 1, both clocks at 10 ns) each chain
shifts one bit per rising edge of its clock, from ``scan_in[i]`` to
``scan_out[i]``. Chain 0 holds every flop of the ``cfg_clk`` domain and
chains 1 to 23 those of the ``core_clk`` domain, at most 500 flops a chain.
Chain lengths and the inversion at each chain output are given in the
hand-off notes. ``scan_en`` must be 0 in functional operation. Until the
chains are stitched, ``scan_out`` is tied low.
