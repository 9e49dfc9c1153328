Insolation-STR interface
========================

This page specifies everything that can be seen at the ports of ``ins_top``
and of the hardened lane ``ins_lane``: signals, clocks, resets, the APB
register map and the AXI4-Stream beat format. The arithmetic behind the
symbols is specified in the plan (section "Signal processing"). A testbench
written from these two documents alone must be able to predict every output.

Conventions
-----------

All buses are little-endian bit vectors. Samples, symbols and detector
outputs are two's complement. Fixed-point words are named ``Qa.b`` (``a``
integer bits, ``b`` fraction bits). A "clk_s edge", "clk_car edge" or
"clk_q edge" is a rising edge of that clock. Every rising edge of clk_q is a
rising edge of clk_car and of clk_s, and every rising edge of clk_car is a
rising edge of clk_s.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_s``
     - in
     - 
     - Sample clock, 1.1 GHz (909 ps) or 1.2 GHz (833 ps) by speed grade
       (see "Speed grades")
   * - ``rst_div_n``
     - in
     - clk_s
     - Divider reset, active low, synchronous to clk_s
   * - ``rst_s_n``
     - in
     - async
     - clk_s domain reset, active low
   * - ``rst_car_n``
     - in
     - async
     - clk_car domain reset (lanes, bonding, queue write side), active low
   * - ``rst_q_n``
     - in
     - async
     - clk_q domain reset (queue read side and stream), active low
   * - ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - clk_s
     - Wideband complex sample
   * - ``smp_valid``
     - in
     - clk_s
     - Sample valid; a cycle with ``smp_valid`` low enters the bank as zero
   * - ``m_axis_tdata[95:0]``
     - out
     - clk_q
     - Four symbols, two queue entries (see "Queue stream")
   * - ``m_axis_tkeep[11:0]``
     - out
     - clk_q
     - Byte enables: ``12'hFFF`` for two entries, ``12'h03F`` for one
   * - ``m_axis_tuser[35:0]``
     - out
     - clk_q
     - Side information of each entry
   * - ``m_axis_tvalid``
     - out
     - clk_q
     - Beat valid
   * - ``m_axis_tready``
     - in
     - clk_q
     - Beat accepted when high with ``m_axis_tvalid``
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to clk_s
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - pclk
     - APB3 control
   * - ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - pclk
     - APB3 address and write data
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - pclk
     - Interrupt, active high, level
   * - ``scan_clk``
     - in
     - 
     - Scan shift clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - static
     - Selects scan_clk at every clock root and opens every clock gate
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Sixteen scan chains

Lane ports
----------

``ins_lane`` has one functional clock, ``clk_car``. Its ``ch_`` inputs are
launched at the top by the DFT output register on clk_s and captured in the
lane on clk_car.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_car``
     - in
     - west
     - Lane clock (scan_clk in shift mode)
   * - ``rst_n``
     - in
     - west
     - Synchronized clk_car reset, active low, synchronous
   * - ``ch_i[11:0]``, ``ch_q[11:0]``, ``ch_valid``
     - in
     - west
     - Channel sample, one per clk_car cycle while ``ch_valid`` is high
   * - ``sym_i[11:0]``, ``sym_q[11:0]``, ``sym_valid``
     - out
     - east
     - Symbol (on-time interpolant) and its strobe
   * - ``ted_err[15:0]``, ``ted_valid``
     - out
     - east
     - Detector output, one per symbol. ``ted_err`` changes only in a cycle
       in which ``ted_valid`` is 1 and holds the last output in between
   * - ``ted_int[31:0]``
     - out
     - east
     - The lane's own loop integral, registered (seeds a new group)
   * - ``rate_val[31:0]``, ``rate_valid``
     - in
     - east
     - Shared rate estimate; the lane uses it while ``rate_valid`` is high
   * - ``cfg_enable``
     - in
     - north
     - Lane enable
   * - ``cfg_rate[31:0]``
     - in
     - north
     - Nominal interpolant interval, Q4.28 channel samples
   * - ``cfg_kp[3:0]``, ``cfg_ki[3:0]``
     - in
     - north
     - Proportional and integral gain exponents
   * - ``cfg_lock_level[15:0]``
     - in
     - north
     - Detector magnitude at or above which a detector output clears the
       lock score
   * - ``sts_lock``, ``sts_clamp``
     - out
     - north
     - Lock flag, bit 5 of the lane's lock score (the plan, section
       "Signal processing"); interval register holding a clamped value
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - Four scan chains

All lane outputs are driven directly by registers. The ``cfg_`` inputs come
from clk_car shadow registers at the top and change only on the edge where
a commit takes effect.

Clocks
------

clk_car and clk_q are made inside the block from clk_s by clock gates.
While ``rst_div_n`` is low both are stopped low. An edge of clk_car or
clk_q that is due on the clk_s edge that first samples ``rst_div_n`` low
still occurs. Let E0 be the first clk_s edge at which ``rst_div_n`` is
sampled high, and E\ :sub:`k` the k-th edge after it. Then clk_car rises
at E2, E4, E6, ... and clk_q rises at E4, E8, E12, ... Each divided clock is high for half a clk_s period. The demapper
and every other block release ``rst_div_n`` on the same clk_s edge, which
sets the phase of clk_q at the stream port (see the integration notes).

The channelizer's decimation phase is tied to the same edges. Sample
``x[n]`` is the sample captured from ``smp_i``/``smp_q`` at edge E\ :sub:`n`.
Channel output ``m`` uses ``x[2m]`` as its newest sample, so its newest
sample is captured on a clk_car edge, and ``m`` is even exactly when
``x[2m]`` is captured on a clk_q edge. E0 is that of the latest release of
``rst_div_n``. Samples captured before E0, with ``smp_valid`` low, or while
clk_s is in reset, enter the bank as zero.

Speed grades
~~~~~~~~~~~~

The block runs at one of two speed grades, named by the frequency of
clk_s. Both grades have the same ports, registers and cycle behaviour, so
every figure in this document that is counted in cycles holds at both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - 1,100 MHz
     - 1,200 MHz
   * - clk_s
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - clk_car
     - 550 MHz (1,818 ps)
     - 600 MHz (1,666 ps)
   * - clk_q
     - 275 MHz (3,636 ps)
     - 300 MHz (3,332 ps)
   * - pclk, scan_clk
     - 100 MHz
     - 100 MHz
   * - Channel spacing, samples per lane
     - 275 MHz, 550 MS/s
     - 300 MHz, 600 MS/s
   * - Highest symbol rate per channel
     - 250 Mbaud
     - 272.7 Mbaud
   * - Stream capacity, 4 symbols per clk_q cycle
     - 1,100 Msym/s
     - 1,200 Msym/s

Each port budget counts from the mean arrival of the port's clock at the
block's registers on that port. An input's maximum is the time after that
arrival by which the data must be at the pin, and an output's maximum is
the time that the outside needs after the pin, before the next edge at the
same arrival. The plan derives the budgets (section "Speed grades"). In the
functional mode the minimum is 0 on every port at both grades, so an input
must not change before the mean clock arrival, and the maximums are:

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - Maximum, 1,100 MHz
     - Maximum, 1,200 MHz
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``rst_div_n`` in
     - clk_s
     - 410 ps
     - 410 ps
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tuser``, ``m_axis_tvalid`` out
     - clk_q
     - 1,820 ps
     - 1,820 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` in,
       ``prdata``, ``pready``, ``pslverr``, ``irq`` out
     - pclk
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in`` in
     - clk_car
     - 909 ps
     - 833 ps
   * - ``scan_out`` out, from its register, no hold check
     - none
     - 909 ps
     - 833 ps
   * - ``rst_s_n``, ``rst_car_n``, ``rst_q_n``, ``presetn`` into their
       synchronizers, no hold check
     - none
     - 909 ps, 1,818 ps, 3,636 ps, 10 ns
     - 833 ps, 1,666 ps, 3,332 ps, 10 ns
   * - Lane ``ch_i``, ``ch_q``, ``ch_valid`` in
     - clk_car
     - 1,593 ps
     - 1,446 ps
   * - Lane ``rst_n``, ``cfg_``, ``rate_``, ``scan_in`` in
     - clk_car
     - 480 ps
     - 480 ps
   * - Lane ``sym_``, ``ted_``, ``sts_``, ``scan_out`` out
     - clk_car
     - 1,000 ps
     - 916 ps

A lane's ``ch_`` inputs are launched on the clk_s edge before the capturing
clk_car edge, so their budget is one clk_s period plus the top's share of
the path. In scan shift, at both grades, every data port of both levels has
5.0 ns of scan_clk in and out, the asynchronous resets have at most 10 ns
into their synchronizers, and the lane's ``scan_en`` arrives from 5 ps to
6,732 ps after the mean scan_clk arrival at the lane's registers.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain (``rst_div_n`` is already
synchronous). Functional registers take a synchronous reset from the
synchronizer's output. While a domain is in reset no port that it serves
accepts a transfer: ``m_axis_tvalid`` is 0 while the stream is in reset,
``pready`` is 0 while the APB side is in reset, and samples are ignored
while clk_s is in reset. A reset must be held for at least its minimum
length with every clock running (clk_car and clk_q run only while
``rst_div_n`` is high).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum
     - What it does alone
   * - ``rst_div_n``
     - 4 clk_s cycles
     - Clears the divider counter and stops clk_car and clk_q, so those
       domains freeze with their state. It also holds the filter bank in
       reset, so the bank restarts on the decimation phase that E0 sets.
       After release the edges follow E0 as above, ``ch_valid`` returns
       with the first output whose newest sample was captured at or after
       E0, and the lanes resume from the state they froze in. Their first
       clk_car edges capture outputs with ``ch_valid`` = 0, so each lock
       score clears at E4.
   * - ``rst_s_n``
     - 8 clk_s cycles
     - Clears the filter bank's delay line and pipeline and the DFT output
       register. ``ch_valid`` is 0 during the reset and until the first
       output whose newest sample arrived after the release, so the lanes
       pause (they hold their state and produce nothing, but their lock
       scores clear) and then continue. An output already in the DFT
       output register when ``rst_s_n`` is asserted still reaches the
       lanes.
   * - ``rst_car_n``
     - 4 clk_q cycles
     - Clears the lanes, the bonding estimator, the clk_car shadow
       configuration (every lane is disabled until the next commit), the
       queue write side including sequence counts and pairing, and,
       through the queue reset, both pointers of every queue. The stream
       side sees empty queues. A commit in flight is applied after release.
   * - ``rst_q_n``
     - 4 clk_q cycles
     - Clears the stream output register (``m_axis_tvalid`` falls at once,
       also mid-handshake, since the demapper's stream input shares this
       reset), the arbiter and, through the queue reset, both pointers and
       all stored entries of every queue. Sequence counts and pair phase on
       the clk_car side run on, so positions stay aligned and no hold-back
       has to be measured again.
   * - ``presetn``
     - 4 pclk cycles
     - Clears the commit request first and the APB registers two pclk
       cycles later, so no cleared word can be committed. The running
       configuration in the clk_car shadows stays in place and traffic
       continues. The sticky overflow flags read 0 after the reset. A
       commit whose handshake ``presetn`` interrupts either takes effect
       with the words written for it or has no effect.

A queue's reset is asserted while either ``rst_car_n`` or ``rst_q_n`` is
(after their synchronizers) and is registered on clk_q, so both sides of
the queue clear on the same clk_q edge. The first transfer after a reset
ends is accepted in the first cycle in which the domain is out of reset:
an APB access in the first pclk cycle after the synchronized release, and a
stream beat in the first clk_q cycle in which a releasable entry exists.

All resets must be asserted while ``test_mode`` changes.

APB3 registers
--------------

The APB side has no wait states: ``pready`` is 1 whenever ``presetn`` is
released. A write takes effect at the end of its access phase. Reading an
address that is not listed returns 0 with ``pslverr``; writing one is
ignored with ``pslverr``. Writes to read-only registers are ignored without
an error. Bits outside the listed fields read 0 and are ignored on write.
Reset values are 0 unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Register
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x494E_5301``
   * - 0x004
     - ``COMMIT``
     - RW
     - Write bit 0 = 1 to commit the configuration. A write with bit 0 at 0
       does nothing and is never refused. Read: bit 0 = busy (a commit
       handshake is in progress)
   * - 0x008
     - ``STATUS``
     - RO
     - Bits 3:0 lock of lanes 0 to 3, bits 11:8 clamp of lanes 0 to 3,
       synchronized from ``sts_``. A lock bit is bit 5 of that lane's lock
       score, which needs quiet detector outputs with symbols of at least 64
       and clears while the lane's channel has no valid output. The bits
       read 0 until two pclk cycles after the synchronized release of
       ``presetn``
   * - 0x00C
     - ``OVERFLOW``
     - W1C
     - Bits 3:0 sticky drop flag of queues 0 to 3
   * - 0x010
     - ``IRQ_EN``
     - RW
     - Bits 3:0 interrupt enable of each overflow flag
   * - 0x014
     - ``BOND``
     - RW
     - Bits 3:0 integral gain exponent of group 0, bits 7:4 of group 1
   * - 0x100 + 0x20 L
     - ``LANE_CTRL`` L
     - RW
     - Bit 0 enable, bit 1 bonded, bit 2 group (0 or 1)
   * - 0x104 + 0x20 L
     - ``LANE_RATE`` L
     - RW
     - Nominal interpolant interval, Q4.28 channel samples. Reset value
       ``0x1199_999A`` (1.1 samples, 250 Mbaud at 1,100 MHz and
       272.7 Mbaud at 1,200 MHz)
   * - 0x108 + 0x20 L
     - ``LANE_GAIN`` L
     - RW
     - Bits 3:0 ``kp``, bits 11:8 ``ki``
   * - 0x10C + 0x20 L
     - ``LANE_HOLDBACK`` L
     - RW
     - Bits 7:0 hold-back in symbols, at most 240. A write whose bits 7:0
       exceed 240 is refused with ``pslverr`` and the register keeps its
       value
   * - 0x110 + 0x20 L
     - ``LANE_LOCK`` L
     - RW
     - Bits 15:0 lock level, compared with the detector magnitude. The
       symbol floor of 64 and the score's steps (+1 up to 63, -4) are
       fixed

L is the lane number, 0 to 3. The APB registers are only a staging area:
lanes, bonding and queues use clk_car shadow copies, which change together
when a commit takes effect.

Commit
~~~~~~

A write of 1 to ``COMMIT`` bit 0 starts a four-phase handshake: the pclk side
raises a request, the clk_car side loads every shadow register on one clk_q
edge when it sees the request rise and raises an acknowledge, the pclk side
then drops the request and waits for the acknowledge to fall. The shadows
load only on a rising request, so no reset of either side can load or lose
a configuration on its own. A commit takes effect between 3 clk_q cycles
and 8 clk_q plus 2 pclk cycles after its write, and ``COMMIT`` reads busy
until the handshake has ended (at most 10 pclk cycles while the divided
clocks run and ``rst_car_n`` is released). Software must not write the
staging registers while ``COMMIT`` reads busy, because a commit held back
by ``rst_car_n`` takes the words as they stand at its release.

A commit write is refused with ``pslverr`` and has no effect when:

- a handshake is still busy, or
- the staged configuration puts more than three enabled, bonded lanes into
  one group.

Bonded lanes that are disabled are not members of any group. A bonded lane
alone in its group runs on its group's estimate, which then follows its own
detector outputs.

What a commit changes, on its one clk_q edge (the commit edge):

- Every lane's ``cfg_`` shadow and hold-back.
- Group membership. A group whose membership changes (a lane joins, leaves,
  is enabled or disabled) restarts: every lane that is a member before or
  after the commit has its queue emptied, its pairing cleared and its
  sequence count set to 0. A restart discards the symbols taken on the
  clk_car edges after the commit edge up to and including the next clk_q
  edge (two edges, or three when ``rst_div_n`` stops the clocks between
  them), and the first symbol taken after them gets count 0. The members' strobes fall in different cycles, so after a
  restart the content offset between two members' counts is their skew
  rounded either way, like any start of counting. Software
  measures it after the restart and commits the hold-backs, which changes
  no membership and restarts nothing.
- Without a membership change, a new hold-back applies to the symbols
  that the write side takes from the first clk_car edge after the commit
  edge. The lane's positions then jump by the change, and its group
  realigns under rules 4 and 5 of "Release and arbitration". A raised
  hold-back steps the positions back, and the write side discards every
  entry whose position is not above the last one given to the queue since
  the restart, so a lane's positions keep increasing. Entries formed
  while a queue reset is in force are not given to the queue. A raise by
  ``k`` leaves out ``k`` symbols and no position.
- A lowered hold-back steps the positions forward. The positions it passes
  over count as dropped at that lane, so the lane's next entry carries the
  drop flag, and rule 4 drops the same positions at the other members. No
  overflow flag is set, because no entry met a full queue. An even
  lowering leaves out no symbol. An odd one leaves out exactly one, because
  of the pairing rule in "Queues": a first symbol whose partner now gets an
  even position, or, when the change falls just after an entry was
  completed, the next symbol, which gets an odd position with no partner.
  For example, at hold-back 224 counts 998 and 999 (positions 774 and 775)
  form entry 387. Lowered to 223 from count 1000 on, count 1000 gets
  position 777 and is left out, counts 1001 and 1002 form entry 389 with
  the drop flag, and position 388 is dropped at every member.
- A group that had no members and gets some is seeded: its estimate is set
  to the ``ted_int`` of its lowest-numbered new member. A group that keeps
  at least one member keeps its estimate when lanes join it.
- A lane that leaves a group (its ``rate_valid`` falls) keeps the group's
  estimate as its own integral, so its rate does not step.
- A lane whose ``enable`` rises starts from its reset loop state, with
  sequence count 0. A lane whose ``enable`` falls stops producing symbols;
  its queue is emptied and its sequence count restarts at its next enable.

Overflow and interrupt
~~~~~~~~~~~~~~~~~~~~~~

A queue drops an entry when it is full as the entry is written; the drop
sets the queue's sticky flag. Positions passed over by a lowered hold-back
and entries discarded by the release rules set no flag. Writing 1 to an ``OVERFLOW`` bit clears it; a
drop in the same cycle as the clear leaves it set. ``irq`` is high while
``OVERFLOW & IRQ_EN`` is non-zero. The flags are cleared by ``presetn`` and
kept through ``rst_car_n`` and ``rst_q_n``. Flags cross from clk_car to pclk through
synchronizers, so a flag appears in ``OVERFLOW`` within 4 pclk cycles of the
drop and a clear reads back within 8 pclk cycles. A drop while ``presetn``
is in force, or on the first clk_car edge after its synchronized release,
sets no flag, and one on the second edge may set none.

Queues
------

Each lane fills its own queue of 128 entries at the top. An entry holds two
consecutive symbols of one lane and 16 bits of side information:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - 11:0
     - First symbol I
   * - 23:12
     - First symbol Q
   * - 35:24
     - Second symbol I
   * - 47:36
     - Second symbol Q
   * - 61:48
     - Position: the entry's aligned position modulo 2\ :sup:`14`
   * - 62
     - Start: the first entry written after the queue was emptied
   * - 63
     - Drop: at least one position of this lane was dropped since the
       previous entry written, by a full queue or a lowered hold-back.
       Never set together with start

The queue write side counts every symbol that leaves the lane with
``sym_valid``, from 0 after a restart. A lane with hold-back ``h`` gives its
symbol with count ``c`` the aligned symbol position ``a = c - h``, with the
hold-back in force when the symbol leaves the lane. Symbols with ``a < 0``
are discarded. A symbol at an odd position ``a = 2p + 1`` is paired with
the symbol directly before it, if that one was kept with an even position,
and the pair is the entry at aligned position ``p``. In steady state the pairs are
``a = 2p`` and ``a = 2p + 1``, so bonded members share entry boundaries
whatever the parity of their hold-backs. No symbol goes into two entries.
An odd symbol whose predecessor got an odd position or was discarded,
which only a lowering of the hold-back in traffic can cause, has no partner
and is discarded. The lane's first entry after a restart then has a
position above 0. A lane with no group behaves as its own group with one member.

Software sets the hold-back of each bonded lane to its lag behind the
group's earliest carrier, in symbols (0 for the earliest). The earliest
member's queue then holds the skew: at 225 symbols and 250 Mbaud that is
113 of its 128 entries. The same 225 symbols are 0.9 us at 250 Mbaud and
0.825 us at 272.7 Mbaud, the highest rate of the 1,200 MHz grade.

Release and arbitration
~~~~~~~~~~~~~~~~~~~~~~~

An entry is releasable when every member of its group holds the entry of the
same aligned position, or when that position can no longer arrive at some
member. The arbiter reads up to two releasable entries per clk_q cycle into
one beat. The rules, in order:

1. The groups (lanes without a group count as groups of one) take turns in
   round-robin order of their lowest lane number. A group of two fills one
   beat with its two entries of one position. A group of three sends its
   lower two members' entries in one beat and its third member's entry in
   the next beat, beside the first entry of the next group in round-robin
   order that has a releasable entry. A group of one shares a beat with the
   next group of one, or with a third member.
2. The members of one group are never more than one position apart in what
   has been read.
3. A group with nothing releasable is passed over. A beat carries one entry
   (``tkeep = 12'h03F``) only if no beat of two entries can be formed under
   rules 1 and 2 in the clk_q cycle in which it is formed, and two entries
   of one lane never share a beat. So a group of one without a partner
   waits while a group of two or three has a releasable position. A
   one-entry beat is sent like a full one and never waits for the output
   register, so with ``m_axis_tready`` high a beat leaves in every clk_q
   cycle in which an entry is releasable.
4. When a member's next entry has a position above the group's next
   position (the position was dropped at that member), the entries of that
   position at the other members are read and discarded, so a drop on one
   member becomes the same drop on every member. They carry the drop flag
   forward on the next entry of their lane.
5. After a queue has been emptied (reset or restart), the group's next
   position is the highest first position among its members, and lower
   positions at other members are discarded. The discarded entries pass
   their start flag on to the next entry of their lane that is sent.

Queue stream
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Content
   * - ``tdata[47:0]``
     - First entry, symbol fields as in the queue entry (bits 47:0)
   * - ``tdata[95:48]``
     - Second entry, or 0 when ``tkeep`` is ``12'h03F``
   * - ``tuser[13:0]``
     - First entry's position
   * - ``tuser[15:14]``
     - First entry's lane
   * - ``tuser[16]``, ``tuser[17]``
     - First entry's start and drop flags
   * - ``tuser[35:18]``
     - The same fields for the second entry, 0 when absent

``m_axis_tvalid`` may rise whenever a beat is ready and stays high, with
the beat unchanged, until ``m_axis_tready`` is high on a clk_q edge. Beats
of one lane carry increasing positions (modulo 2\ :sup:`14`). In a beat that
carries two members of one group, both have the same position.

The stream carries at most 4 symbols per clk_q cycle, 1,100 Msym/s, against
1,000 Msym/s for four carriers at 250 Mbaud. At the 1,200 MHz grade it
carries 1,200 Msym/s against 1,090.9 Msym/s for four carriers at
272.7 Mbaud. With a bonded group at 225
symbols of skew and all queues in steady state, ``m_axis_tready`` may be low
for up to 28 consecutive clk_q cycles without a drop. A longer stall
overflows the earliest member's queue first; the drops are then aligned
across the group as above and set the overflow flags.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - clk_car cycles
   * - Interpolant register to mu register, lane's own loop
     - 6 (limit 8)
   * - Interpolant register to mu register, through the group estimate
     - 11 (limit 12)
   * - Entry written to ``m_axis_tvalid``, stream idle
     - 2 to 4 clk_q cycles
