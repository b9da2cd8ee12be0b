Vizela-PCC interface
====================

This document gives what you see at the ports and registers of Vizela-PCC.
The arithmetic behind the residual and the despread results is given in the
specification (Vizela-PCC specification, section Datapath arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - 155 MHz core clock from the modem's clock generator
   * - hclk
     - in
     - 1
     -
     - 50 MHz AHB clock, asynchronous to clk_core
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz scan shift clock
   * - rst_n
     - in
     - 1
     - async
     - resets the core and both divided domains, active low
   * - hresetn
     - in
     - 1
     - async
     - resets the AHB side, active low
   * - scan_mode, scan_en
     - in
     - 1 each
     - static
     - both 0 in functional mode, both 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - scan chains
   * - fe_i, fe_q
     - in
     - 12 each
     - clk_div4
     - received sample, signed
   * - fe_strobe
     - in
     - 1
     - clk_core
     - changes level once per sample
   * - mod_i, mod_q, mod_valid
     - in
     - 1 each
     - clk_div4
     - own symbol bits and their strobe
   * - phase_west, phase_east
     - out
     - 1 each
     - clk_core
     - high in the core cycle that ends on a clk_div4 rising edge
   * - res_i, res_q, res_valid
     - out
     - 12, 12, 1
     - clk_div4
     - residual, signed, and its valid
   * - dsp_i, dsp_q
     - out
     - 16 each
     - clk_div2
     - despread result, signed
   * - dsp_finger, dsp_tap, dsp_valid
     - out
     - 4, 2, 1
     - clk_div2
     - far finger, tap (0 early, 1 prompt, 2 late) and valid
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 14, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - fe_i, fe_q
     - clk_div4
     - input delay 10.3 ns
   * - fe_strobe
     - clk_div4 sample edge
     - changes only 6.7 to 10.3 ns after the sample edge
   * - mod_*
     - clk_div4
     - input delay 12.9 ns
   * - res_*
     - clk_div4
     - output delay 11.6 ns
   * - dsp_*
     - clk_div2
     - output delay 5.8 ns
   * - AHB inputs and outputs
     - hclk
     - 10 ns in and out

Every budget counts from the mean arrival of the clock at the block's
registers, so the chip's clock tree must deliver the front end's and the
demodulator's clocks in step with the block's own clk_core registers. The
divided clocks are balanced against clk_core within 0.5 ns at the registers
of crossing paths.

Sample stream
-------------

The divided clocks are aligned to the front end by ``fe_strobe``. The front
end's sample edge is a clk_core edge at which it launches ``fe_i`` and
``fe_q``. It toggles ``fe_strobe`` on the next core edge. The block then
places its clk_div4 rising edges on the front end's sample edges, and
captures the sample launched at one sample edge on the next. ``phase_west``
and ``phase_east`` are high in the core cycle before each clk_div4 rising
edge, so that you can see the phase at the boundary.

Every clk_div4 rising edge is also a clk_div2 rising edge.

After reset the divided clocks stay stopped until the first change of
``fe_strobe``. If that change follows the front end's sample edge E, the
first clk_div4 rising edge is at E + 4 core cycles. The divided domains leave
reset at the second clk_div4 edge, and sample 0 is captured on the third, at
E + 12 core cycles. It is the sample that the front end launched at E + 8.
``rst_n`` must be high for at least 8 core cycles before that first strobe
change. The residual of the sample captured on
clk_div4 edge ``k`` is driven on ``res_i`` and ``res_q`` from edge ``k + 2``,
with ``res_valid`` high. ``res_valid`` is low until the residual of sample 0
appears and while ``rst_n`` is low.

When a strobe change disagrees with the phase counter, the block pauses both
divided clocks for one to three core cycles so that the following edges are
in phase again, and sets ``STATUS.RESYNC``. The bit is set on the fourth core
edge after the front end's sample edge whose strobe change disagrees, so a
clear that acts on that edge or earlier leaves it set. No clk_div4 cycle is
ever shorter
than four core cycles, and no sample is repeated or skipped in the engines.
One sample period is stretched.

Own symbols
-----------

``mod_i`` and ``mod_q`` carry one QPSK symbol in each sample in which
``mod_valid`` is high. The symbol presented in sample ``n`` is stored as
symbol ``floor(n / 128)``, so the modulator must present one symbol in each
128-sample period, normally in its first sample. A finger's delay counts from
that timeline. Symbols are stored while ``rst_n`` is high and the divided
domains run. In reset they are dropped.

Despread results
----------------

Each enabled far finger emits three results per 128 samples, at the end of
its own window (see the specification, section Despreader bank): early,
prompt and late, in that order, each on one clk_div2 cycle with
``dsp_valid`` high. Results of one finger leave in the order of its windows.
The order between fingers is free. Every result leaves within 64 clk_div2
cycles of the clk_div4 edge that captures the last sample of its window.

Register map
------------

The block is an AHB-Lite slave with a 16 KB space (``haddr[13:0]``). Only
word accesses are accepted (``hsize = 2``, ``haddr[1:0] = 0``). Every other
size, an unmapped address, a write to a read-only register and a write of a
value outside a register's range end with an ERROR response and change
nothing. An access inserts wait states until the core side has performed it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5043_43nn
     - nn is FINGERS
   * - 0x0004
     - VERSION
     - RO
     - 0x0000_0102
     - bits 15:8 major release 1, bits 7:0 minor release 2
   * - 0x0008
     - COMMIT
     - WO
     - 0
     - bits 11:0 restart own fingers, bits 27:16 restart far fingers; bits
       of fingers beyond FINGERS are ignored; reads return 0
   * - 0x000C
     - STATUS
     - RO, W1C
     - 0
     - bit 0 RESYNC (sticky, write 1 to clear), bit 1 RUNNING (divided clocks
       started, ignored on write), bit 2 CLIP (sticky, write 1 to clear; see Clip
       flag)
   * - 0x0010
     - OWN_CODE
     - RW
     - 0
     - bit t is chip t of the own code
   * - 0x0014
     - FAR_CODE
     - RW
     - 0
     - bit t is chip t of the far code
   * - 0x0018
     - LOOP_A
     - RW
     - 0
     - bits 4:0 mu, bits 12:8 dll_p, bits 20:16 dll_i
   * - 0x001C
     - LOOP_B
     - RW
     - 0
     - bits 4:0 pll_p, bits 12:8 pll_i, bit 24 gain loop on, bit 25 PLL on,
       bit 26 DLL on
   * - 0x0100 + 0x20 f
     - F_CTRL
     - RW
     - 0
     - bit 0 enable of own finger f
   * - 0x0104 + 0x20 f
     - F_DELAY
     - RW
     - 0
     - bits 27:0 delay D in 1/64 chip, 131,072 to 201,195,520; write it
       before the finger is enabled, since a finger started with F_DELAY
       outside this range gives an undefined replica
   * - 0x0108 + 0x20 f
     - F_GAIN
     - RW
     - 0
     - bits 15:0 start gain I, bits 31:16 start gain Q, both signed
   * - 0x010C + 0x20 f
     - F_FREQ
     - RW
     - 0
     - start NCO frequency
   * - 0x0110 + 0x20 f
     - F_PHASE
     - RW
     - 0
     - start NCO phase
   * - 0x0114 + 0x20 f
     - F_RATE
     - RW
     - 0
     - bits 15:0 start code rate, signed
   * - 0x0118 + 0x20 f
     - F_GAIN_NOW
     - RO
     - 0
     - bits 15:0 ``g_I >>> 8``, bits 31:16 ``g_Q >>> 8`` of the running finger
   * - 0x011C + 0x20 f
     - F_CODE_NOW
     - RO
     - 0
     - bits 27:0 integer code phase ``C`` of the running finger
   * - 0x0400 + 0x10 m
     - FAR_CTRL
     - RW
     - 0
     - bit 0 enable of far finger m
   * - 0x0404 + 0x10 m
     - FAR_DELAY
     - RW
     - 0
     - bits 6:0 delay d in samples
   * - 0x2000 + 0x200 (3 e + t) + 8 r + 4 h
     - TABLE
     - RW
     - none
     - engine e, table t (0 early, 1 prompt, 2 late), row r, half h (0 for
       bits 31:0, 1 for bits 63:32)

Own finger ``f`` lies in engine ``floor(f / 4)``. Finger and engine numbers
beyond FINGERS are unmapped. Reserved bits read as 0 and are ignored on
write.

Clip flag
~~~~~~~~~

``STATUS.CLIP`` is set when a residual
sample leaves the east port at a code limit: in a clk_div4 cycle with
``res_valid`` high and ``res_i`` or ``res_q`` at +2047 (0x7FF) or -2048
(0x800). Codes 2046 and -2047 do not set it. It stays set until a STATUS
write with bit 2 set clears it, or until ``rst_n``. The flag is set in every
core cycle of the clk_div4 period in which such a sample is on ``res_*``, and
a set in the same core cycle as a clear wins, so a clear performed in that
period leaves the flag set and no full-scale sample is lost. The clear is
performed only by a word write that ends OKAY; a refused write, a halfword
write for one, clears nothing.

Latency. Count from the clk_div4 edge that puts the full-scale sample on
``res_*`` to the end of the first data-phase cycle of a STATUS read (the
hclk edge after the one that ends its address phase), in core cycles of
6.45 ns. A read for which this count is N = -3 or more returns CLIP = 1:
the read may end its first data-phase cycle up to three core cycles before
the sample leaves and still see it. The bound follows from the path of
the read and of the flag:

* At the end of the first data-phase cycle the slave raises its request.
  The two-flop synchronizer of the core takes it on the first core edge
  after that hclk edge and passes it on at the next, so the core sees the
  request at its second core edge, more than one and at most two core cycles
  after the hclk edge.
* The core's access state machine then takes one core cycle from idle to
  decode and one from decode to execute, and in execute it loads the read
  data from the flag register at the next edge. The flag is therefore
  sampled at the fifth core edge after the hclk edge, more than four and at
  most five core cycles after it.
* The flag register is in clk_core. It takes the comparison of the east
  output registers at the first core edge after the clk_div4 edge and shows
  the new value after it, so the read sees it when it samples at the second
  core edge after the clk_div4 edge or later.

The read samples more than four core cycles after the hclk edge; with the
hclk edge at -3 core cycles or later, that is after the first core edge that
follows the clk_div4 edge, so the sample falls on the second or a later one.
With the hclk edge earlier than -3 core cycles the read can sample on the
first core edge after the clk_div4 edge, before the flag is set, and
returns CLIP = 0 unless an earlier sample set it. A synchronizer first stage
that resolves late only delays the sample by one core cycle, which keeps
the bound. The read takes its data in one core cycle, so a read that starts
before the sample has left and returns 0 reports the sample at the next
read.

Clear. A STATUS write takes the read's path. The slave raises its request,
with the write data, at the end of the write's first data-phase cycle, and
the core's access state machine goes from idle to decode and to execute as
for a read. In execute the core performs the write at the next core edge,
the same fifth core edge after that hclk edge at which a read would sample
the flag, and the clear acts on that edge. The flag is set on each of the
first to fourth core edges after the clk_div4 edge of a full-scale sample,
so a clear that acts on one of them leaves the flag set, and a clear on a
later edge, with no further full-scale sample, leaves it 0. A synchronizer
first stage that resolves late moves the clear by one core edge, as it
moves a read's sample.

Pending and active settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers OWN_CODE to FAR_DELAY are pending copies, and reads return the
pending value. A write to COMMIT copies every pending register to its active
copy in one core cycle. The engines and the despreader bank use only the
active copies.

At each window start every engine and the despreader bank take a copy of all
active settings, the enables included, and use only that copy until the next
window start. A finger starts (see the specification, section State update)
at the first window start at which its enable is set in that copy after being
clear, and at the first window start after a COMMIT whose bit f is set, if its
enable is set in the copy taken there. A finger whose copy of the enable is
clear does not run, gives no replica and keeps its state. A far finger starts
at its first ``p = 0`` at or after a window start at which its copy shows it
enabled after being clear, shows a new delay, or follows a COMMIT whose bit
``16 + m`` is set. It then drops the window that it has in progress at that
window start. A far finger whose copy
of the enable is clear drops its partial window and emits nothing.

Count from the clk_div4 edge that captures the first sample of a window to
the end of the first data-phase cycle of a COMMIT write (the hclk edge after
the one that ends its address phase), in core cycles of 6.45 ns. A COMMIT
whose first data-phase cycle ends 19 core cycles or more before that edge
takes effect at that window start. One that ends it 17 core cycles or fewer
before the edge, or after it, takes effect at the next. In between, the
register file's request synchronizer decides at the core edge 18 core
cycles before the clk_div4 edge. Own and far settings follow the same
bound, so you can place a COMMIT in a known window by its timing at the
ports.

F_GAIN_NOW and F_CODE_NOW show the finger's state at some sample within four
samples of the read. A finger that stops keeps its state, and they go on
showing it.

Table access
~~~~~~~~~~~~

The tables of engine ``e`` can be written and read only while every finger of
that engine is disabled in the engine's copy, which is true from the first
window start after a COMMIT that disables them. An access at any other time
ends with ERROR and changes nothing. A table write changes only the addressed
half of the row. Table contents are undefined after power-up and kept
through both resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COMMIT and a pending write
     - Accesses are performed one at a time in bus order, so a write before
       COMMIT is copied and a write after it is not.
   * - Table access and a running engine
     - The access ends with ERROR. The engine is unchanged.
   * - Table access in the transfer after a COMMIT that disables the engine
     - ERROR until the engine's copy is clear at the next window start, then
       performed.
   * - Access while rst_n is low, or soon after it rises
     - ERROR, nothing changes, up to the bound given under Start guard.
   * - Access when hresetn falls during it
     - The core performs the whole access or none of it. The bus is reset
       with the slave.
   * - Access cut by rst_n
     - ERROR, or OKAY for an access that the core performed before
       ``rst_n`` fell. Such a read returns the value that the register held
       before the reset, and ends on one of the first three hclk rising
       edges after the fall. An access that has not ended by the third edge
       ends with ERROR, and a refused access never ends OKAY. A register
       write leaves nothing behind, because the reset clears the register.
       A table write may have taken effect, because the tables keep their
       contents through rst_n.
   * - First access after both resets end together
     - OKAY with its effect, or ERROR with none, depending on how the two
       clocks fall. It never hangs and never has a partial effect.
   * - First access after hresetn rises
     - Captured, held with HREADYOUT low until the slave has left reset, then
       performed.
   * - Far and own settings changed by one COMMIT
     - All are copied in the same core cycle.
   * - STATUS write of 1 to RESYNC in the cycle a new mismatch sets it
     - The bit stays set.
   * - STATUS write of 1 to CLIP performed in a clk_div4 period in which a
       full-scale sample is on ``res_*``
     - The bit stays set.
   * - STATUS write of 1 to CLIP in any core cycle of a clk_div4 period with
       no full-scale sample on ``res_*``
     - The bit reads 0 afterwards, whichever of the four core cycles of the
       clk_div4 period performs the write.
   * - Halfword write to STATUS with bit 2 set
     - ERROR. CLIP and RESYNC are unchanged.
   * - Write to VERSION
     - ERROR, nothing changes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n alone
     - 16 clk_core cycles
     - Every register of the core and divided domains returns to its reset
       value, so every finger is disabled and the configuration is cleared.
       The divided clocks stop and restart at the next strobe change. The
       AHB side stays up, and an access in flight ends with ERROR unless
       the core performed it before the reset (Requests that meet).
       ``res_valid`` and ``dsp_valid`` are low. ``STATUS.CLIP`` is cleared.
   * - hresetn alone
     - 8 hclk cycles
     - The AHB side returns to idle. The core keeps running on its last
       committed configuration, and an access in flight is performed whole
       or not at all. ``STATUS.CLIP`` and ``STATUS.RESYNC`` keep their
       values.
   * - both
     - the longer of the two
     - Everything returns to reset values. Table contents are kept.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in every domain that it resets. ``rst_n`` releases clk_core
first and the divided domains at a later clk_div4 edge. The slave's
address-phase registers are reset straight from ``hresetn``, whose release
must be synchronous to hclk, so that an access in the first cycle after
hresetn rises is captured.

Start guard
~~~~~~~~~~~

After ``rst_n`` rises, the core refuses register accesses until its own
registers have left reset. A refused access ends with ERROR and changes
nothing. The slave decides at the end of the first data-phase cycle of an
access, the hclk edge after the one that ends its address phase. You
therefore measure the guard from the rise of ``rst_n`` to that edge, in core
cycles of 6.45 ns:

.. list-table::
   :header-rows: 1

   * - Rise of rst_n to the end of the first data-phase cycle
     - Outcome
   * - 13 core cycles or less
     - ERROR, nothing changes
   * - more than 13 and less than 17 core cycles
     - OKAY with the access's effect or ERROR without it, depending on the
       phase of clk_core against rst_n and hclk
   * - 17 core cycles or more
     - performed as at any later time

With hclk at 20 ns, which is 3.1 core cycles, an access whose address phase
ends up to 9.9 core cycles after the rise ends with ERROR, and one whose
address phase ends 13.9 core cycles or more after it is performed. The
bounds hold when ``hresetn`` has been high for at least four hclk cycles at
the end of the address phase. The first access after both resets end
together is given under Requests that meet.

In scan capture (``scan_mode`` = 1, ``scan_en`` = 0) every register runs on
scan_clk, clk_core and hclk are not used, and both resets reach the
registers straight from their pins. The AHB then runs on scan_clk, and the
guard is exact. Number the rising edges of scan_clk from 1 for the first
after ``rst_n`` rises. An access whose address phase ends on edge 11 or
earlier ends with ERROR and changes nothing, and one whose address phase
ends on edge 12 or later is performed. This needs ``rst_n`` to rise clear of
a scan_clk edge and ``hresetn`` to have been high for at least four scan_clk
cycles.
