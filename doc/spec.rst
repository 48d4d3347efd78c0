=====================================================
Fellhorn-IMD Intermodulation Detector Bank: Datasheet
=====================================================

1 Design
========

Fellhorn-IMD measures passive intermodulation in four receive bands at
once. An input sequencer buffers the bands' complex samples and issues one
band sample per core clock cycle. Each sample is broadcast to three order
lanes, which serve the third, fifth and seventh order products of the
transmit tone pair (lane k serves order 2k+3). A lane mixes each band down
with its own NCO, decimates by 32 through a CIC, a halfband and a
compensation FIR, and accumulates log power and coherent I and Q sums into
64 time bins per band. A register ring node on its own clock reads the bins
and writes the configuration. A 256-bit transmit bus from the TX block
crosses the block on its own clock in two register stages.

The block is the sign-off level ``imd`` with top module ``imd_top``,
implemented flat on ASAP7 for 1.1 GHz at the slow corner under the
long-life grade. The number of lanes is the package parameter
``NUM_LANES`` (3, and 4 is allowed, the fourth lane tracking IM9).

The plan sized the block at about 53,000 cells with 7,250 flops. That
figure was corrected at the first synthesis (run 01), with ``NUM_LANES``
at its lowest allowed value of 3: 74,981 cells with 16,636 flops, about
4,500 flops a lane (the 16-entry CIC output queue 608, CIC state and combs
about 900, MAC engine about 1,350, detector valid bits and pipeline about
1,260, NCO and mixer pipelines the rest). The netlist that sized the
outline at RTL freeze had 74,486 cells and 16,072 flops. The grade reaches
synthesis, so with the SRAM corner factors the release netlist has 74,312
cells with the same flops, and the release layout places 105,925 cells
(run 09), against the specification's ceiling of 106,000 synthesized
cells. Release 1.1 adds 29 clock gates (section 8), and its netlist has
75,190 cells with the same flops, and its layout places 108,879 cells
without the SRAMs (runs 12 and 13). Release 1.2 adds spare cells to
release 1.1's design (section 9), and release 1.3 changes release 1.2's
register file in the metal layers alone (section 10). Release 1.4 changes
release 1.3's lanes and register file in the metal layers alone, so that
a disabled lane drops the output still in its detector (section 14), and
release 1.5 changes release 1.4's likewise, so that the drop holds
whatever a later frame start does (section 15).

1.1 Rates
---------

The rates below follow from the 122.88 MS/s band rate and the 1.1 GHz core
clock.

=====================================  ======================  ==========================
Quantity                               Value                   Derivation
=====================================  ======================  ==========================
Core cycles per band sample            8.95                    1100 / 122.88
Sequencer load                         44.7 %                  4 x 122.88 / 1100
CIC output rate, per band              15.36 MS/s              122.88 / 8
Halfband output rate, per band         7.68 MS/s               15.36 / 2
Detector update rate, per band         3.84 MS/s               7.68 / 2
Detector updates, per lane             one in 71.6 cycles      1100 / (4 x 15.36 / 4)
MAC SRAM port load                     66 %                    11.75 x 61.44 / 1100
=====================================  ======================  ==========================

2 Clocks, Resets and Modes
==========================

The block has three clocks, each entering on a port of the same name, and
they are asynchronous to one another in functional mode.

==============  ==============  ==================  ========  =======================================
Clock           Period          Setup uncertainty   Hold      Registers
==============  ==============  ==================  ========  =======================================
``core_clk``    909 ps          27 ps               8 ps      sequencer, lanes, register file
``bus_clk``     1017.25 ps      30.5 ps             8 ps      the two transmit bus stages
``ring_clk``    10 ns           300 ps              8 ps      ring node
==============  ==============  ==================  ========  =======================================

In scan shift mode (``shift``) the tester drives all three clock ports at
100 MHz from one source, timed as one clock ``scan_clk`` with 300 ps setup
and 8 ps hold uncertainty. ``scan_mode`` and ``scan_en`` are 1 in
``shift`` and 0 in ``func``.

2.1 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain, whose output every other register of the domain uses
synchronously. In ``scan_mode`` each synchronizer is bypassed by its port.
The transmit bus stages have no reset.

A reset of one domain leaves the other working, as the table shows.

===============  ================================================  ==============================================
Reset            Clears                                            Ring accesses while asserted
===============  ================================================  ==============================================
``core_rst_n``   sequencer, lanes, detectors, register file,       answered at once with ``ring_pslverr``
                 valid bits, frame counter, sticky flags
``ring_rst_n``   ring node only                                    none (the ring master is held in reset)
===============  ================================================  ==============================================

While the synchronized core reset is asserted every lane clock gate is held
open, so a lane that was disabled is cleared as well. The ring node holds a
core-in-reset flag that is set asynchronously by ``core_rst_n``, released
on ``ring_clk`` and then passed through two further ``ring_clk``
synchronizer stages before the node uses it. The flag has priority over the
acknowledge from the core. A write that ends with ``ring_pslverr`` because
of a core reset may have taken effect before the reset, which then cleared
it. After a reset shorter than two ``ring_clk`` cycles it may instead take
effect just after the reset (Fellhorn-IMD Intermodulation Detector Bank:
Interface, section 3.4). After ``core_rst_n`` rises, RX
samples and frame strobes count from the core cycle that ends at the third
``core_clk`` edge after the release, and earlier ones are ignored.

The minimum reset lengths below cover the synchronizers, the clock gates'
latches, the request and acknowledge handshake and the lane pipelines.

==============  =========================  ==============================================================
Reset           Minimum asserted length    Reason
==============  =========================  ==============================================================
``core_rst_n``  16 ``core_clk`` cycles     two synchronizer stages, the gate latch, and every lane
                                           pipeline stage cleared by a synchronous reset
``ring_rst_n``  4 ``ring_clk`` cycles      two synchronizer stages and the ring node's state
==============  =========================  ==============================================================

3 Data Path
===========

The data path is specified bit-exactly by the reference model in
``model/imd_model.py``. The notation below is used throughout:
rnd(x, s) = (x + 2^(s-1)) >> s with an arithmetic shift, sat(x, w) clamps
to the w-bit signed range, and additions of the CIC wrap to 22 bits.

3.1 Input Sequencer
-------------------

Each band delivers complex 14-bit samples (``rx_i`` and ``rx_q``, band b in
bits 14b+13 to 14b) with a valid bit. The ports are registered at the west
edge. Each band has an 8-entry FIFO. In every cycle the sequencer issues
the oldest sample of the first non-empty band in round-robin order after
the band issued last. A sample registered at the port is pushed in the next
cycle, if its FIFO held fewer than 8 samples at the start of that cycle.
Otherwise it is dropped and the band's sticky overflow flag is set.

The RX front end guarantees that a band delivers at most 8 samples in any
64 consecutive core cycles. Under that contract no FIFO overflows, even
with all four bands bursting in step, because each band is served at least
once in four cycles. The issued sample reaches each lane through two
register stages of its own, which are kept apart in synthesis.

3.2 NCO
-------

Each lane has a 32-bit phase accumulator per band. A sample of band b uses
the current phase and then advances it by the band's 32-bit frequency word
(FREQ). The phase is split as follows: bits 31 to 30 give the quadrant,
bits 29 to 22 the coarse index k, bits 21 to 10 the fine fraction f, and
bits 9 to 0 are dropped. A 256-entry quarter-wave table holds the sine and
cosine at k*pi/512 with amplitude 32760, and two slope tables hold
64 x 32760 x pi/512 times the cosine and the sine. The fine correction adds
(slope x f) >> 18 to the coarse value, and the quadrant maps the pair into
the 16-bit outputs.

The spurious-free range is 101 dB, measured by the model over 2^16 samples
for three odd frequency words, against the required 84 dB.

3.3 Mixer
---------

The mixer multiplies the sample by the conjugate of the NCO output:
I' = rnd(I cos + Q sin, 14) and Q' = rnd(Q cos - I sin, 14), both 16-bit.

3.4 CIC
-------

The CIC has two integrators and two combs, with R = 8 and M = 1, and keeps
22-bit state per band and component in flops. Each integrator is a
one-cycle loop that reads its band's state through a four-way select, adds
and writes back, because one band may arrive on consecutive cycles. The
second integrator adds the first integrator's registered value, so the two
loops are independent. Every eighth sample of a band the combs produce an
output, which is rounded by rnd(., 4) to 18 bits. The CIC gain is 64, so
the 18-bit output carries four times the mixer value.

3.5 MAC Engine
--------------

Each lane has one MAC engine that runs a 15-tap halfband and a 24-tap
compensation FIR, each decimating by 2. The delay lines of all four bands
are kept in one 256x64 SRAM, each word holding one complex sample with
18-bit I and Q. The word map is given below.

===========  ================================  ===========
Words        Contents                          Depth
===========  ================================  ===========
0 to 63      halfband lines, 16 per band       16
64 to 191    compensation lines, 32 per band   32
192 to 255   unused                            none
===========  ================================  ===========

The halfband has nine non-zero taps (the centre is 0.5, and the other odd
taps are zero), and the compensation FIR flattens the CIC droop to 0.071 dB
peak to peak over 1.2 MHz at the 3.84 MS/s output. Both have 18-bit
coefficients in Q17 with a DC gain of exactly 1, in a ROM. The halfband
rejects its alias band by 96.6 dB and the compensation FIR by 92.9 dB.
The halfband output is rnd(acc, 17) saturated to 18 bits, and the
compensation output is rnd(acc, 19) saturated to 16 bits.

One multiplier pair (I and Q) and one accumulator pair run one tap per
cycle. A CIC output costs one write and, on every second output, nine
halfband reads and the write of the halfband result. On every second
halfband result 24 compensation taps follow. The engine reads taps 1 to 23
from the SRAM and takes tap 0 from the halfband result register, so the
compensation sum does not wait for that write. On average a CIC output
costs 11.75 SRAM cycles (1 + 4.5 + 0.5 + 5.75), and at 61.44 M CIC outputs
per second the port is busy 66 % of the time.

A tap that has not been written since the reset or the lane's enable reads
as zero. A fill count per band and line records how many taps hold data.

A queue of 16 CIC outputs stands ahead of the engine. The depth is sized
for the burst contract with all four bands in step at 8 samples per 64
cycles, where up to four outputs that each need both filters arrive
together. A push to a full queue drops the output and sets the lane's
sticky queue-overflow flag. The output is dropped even in a cycle in which
the engine takes the head. The engine never sees it, so the band's filter
counts and decimation phase move on without it. A frame start clears
neither the flag nor any lane state, as Fellhorn-IMD Intermodulation
Detector Bank: Interface, section 8 gives in full.

3.6 Detector
------------

The detector handles one update at a time, in a read, add and write
sequence of fixed length, so no two updates of one entry overlap. An update
latches its bank and its entry address (band x 64 + bin) when it reads the
SRAM, and writes to that same entry. It computes P = I^2 + Q^2 from the
16-bit FIR output and a log code of 8 bits: 5 integer bits from the
position of the leading one and the 3 bits below it, truncated (P = 0 and
P = 1 both give 0). It adds one to the entry's count, the log code to the
log sum, and I and Q after a rounded arithmetic right shift (rnd(x, s),
with s from 0 to 8 per lane) to the coherent sums.

The 64-bit entry is laid out as follows.

===========  ===========  =============================================
Bits         Field        Range
===========  ===========  =============================================
63 to 54     count        0 to 1023 updates
53 to 36     log sum      unsigned, 1023 x 255 fits
35 to 18     I sum        signed, saturating
17 to 0      Q sum        signed, saturating
===========  ===========  =============================================

A bin therefore holds up to 1023 updates, which is 266 us of one band at
3.84 MS/s, so frames of 64 bins up to 17 ms are supported. With a shift of
8 no field can overflow. An update to an entry whose count is 1023 is
dropped, and a drop or a saturation of a sum sets the lane's sticky
saturation flag.

The rounded shift adds half an LSB before shifting, so zero-mean input
gives no drift of the coherent sums beyond 2^-(s+1) per update from exact
half values (1.2 LSB over 600 updates at a shift of 8).

3.7 Bins, Frames and Banks
--------------------------

``frm_strobe`` is high for one core cycle at the start of each bin, and
``frm_bin`` then gives the new bin. A strobe with ``frm_bin`` = 0 starts a
frame. At each frame start every lane swaps its two detector banks: the
active bank becomes readable and the readable bank becomes active. Each
bank has 256 valid bits in flops, and the new active bank's bits are
cleared at the swap. The first update of an entry in a frame writes the new
values and later ones add. A ring read of an entry whose valid bit is clear
returns zero. A 16-bit frame counter counts frame starts, so software can
read it before and after reading a bank to detect a swap in between.

Before the first frame start after a core reset, updates are discarded and
counted per lane.

The ring reads only the readable bank. Each SRAM has one port, and the
detector and the ring never drive it in the same cycle. An update that
read a bank before a swap keeps that bank until its write is done, and a
ring read of that bank waits until then. A read that reaches the SRAM
before a swap returns the old frame's entry.

Two bin strobes must be at least 4 core cycles apart, the length of one
detector update (read, capture, add and write). Closer frame starts could
clear the bank of an update still in flight, whose write would then be
dropped.

A full readout of one bank of all three lanes takes 1,536 ring reads (256
entries of two words per lane). A read takes 6 ring cycles (60 ns) back
to back, so a readout takes 92 us, or 99.8 us if every low-word read waits
behind a detector update. A frame must last at least 125 us for a
complete readout.

3.8 Lane Enable
---------------

Each lane has an enable bit in LANE_EN. A change of the bit takes effect
at the next frame start, except before the first frame start after a core
reset, when it takes effect at once so that the filters settle before the
first frame. When a lane is enabled, every control state of its NCO,
mixer, CIC and MAC engine (pipeline valids, phases, CIC state, queue,
sequencer, decimation phases and fill counts) is cleared for one cycle
before samples are accepted. The NCO, mixer, CIC and MAC engine run on a
clock gate of their own, whose enable is the lane's effective enable or
the core reset and whose test enable is ``scan_en``. The detector, its
bank select and SRAM pair run on the ungated core clock, and its valid
bits on a gate that opens at every frame start, so the ring can always
read a lane and every lane swaps at every frame start. A disabled lane's
MAC output is masked, and its detector clears the valids of its input,
rounding, scaling and power registers and its pending flag in every cycle
in which the lane's next enable is low. An output still inside the
detector when the lane turns off therefore never starts an update,
whatever a later frame start does. Releases 1.4 (section 14) and 1.5
(section 15) made that drop. Section 8 gives the gates of the units
behind the lane gate and of the detector.

3.9 Transmit Bus
----------------

``txb_in_data`` and ``txb_in_valid`` pass through exactly two ``bus_clk``
register stages with no logic between, from the west edge to the east
edge. The bus has no reset, so the TX block's own reset reaches
``txb_out_*`` after two bus clock cycles.

4 Memories
==========

The block holds nine ``fakeram_256x64`` SRAMs (16.72 x 42.0 um, one
read-write port, pins on the west edge on M4), three to a lane: the MAC
delay lines (``u_mac_ram``) and detector banks 0 and 1 (``u_det_ram0``,
``u_det_ram1``). Each is instanced through the wrapper ``imd_sram_256x64``.
The project's model of the macro (``sim/fakeram_256x64.v``) writes the word
plainly, because the kit's model ORs each write into the old word. No logic
depends on the contents of a word not written since reset. Every SRAM
output is captured in a flop with no logic ahead of it, and every SRAM
input is driven from a flop.

The kit's view is typical only, so timing figures that rest on it are
estimates. Its corner factors are derived in section 5.1. Clock to read
data is 218 ps typical, 419 ps late at the slow corner and 126 ps early at
the fast corner.

5 Timing Budget
===============

Cell delays on data and launch clock paths at the slow corner carry
1.05 x 1.06 = 1.113 (OCV and end of life), capture clocks keep the early
derate of 0.95, and at the fast corner only the 5 % OCV applies. The
budget of a core register-to-register path at the slow corner is derived
below.

=================================================  =========  ==================
Item                                               ps         Remaining (ps)
=================================================  =========  ==================
Period                                             909        909
Setup uncertainty                                  27         882
Scan flop clock to output, derated                 95         787
Scan flop setup                                    30         757
Skew and derate on unshared clock, within a lane   97         660
Skew and derate on unshared clock, across regions  127        630
=================================================  =========  ==================

The derate on the unshared part of two clock paths is 1.113 late against
0.95 early, about 0.16 of the unshared delay, which with 15 ps of skew
gives the two lower rows.

A path between regions is given 600 ps of logic or an extra register. The
critical units are the one-cycle loops (the 32-bit phase add and the 22-bit
integrator adds behind a four-way select), the 18 by 18 and 16 by 16
multipliers, which take two pipeline stages each, and the SRAM read paths
(419 ps plus wire into a flop). The broadcast to the far lane spans about
200 um and its two register stages are spread along the way. The transmit
bus's middle stage spans about 230 um in 1017 ps less 30.5 ps of
uncertainty, with repeaters.

SLVT cells are held to 25 % of instances and are used only where LVT
fails. Flops and clock buffers are LVT.

5.1 SRAM Corner Factors
-----------------------

The macro's delays at the slow and the fast corner follow the kit's own
flops, whose clock to output is compared between corners in the table
below. The widest ratio of any Vt flavour at any table point is taken, so
the factors bound every flavour the macro could be built from.

.. include:: sram_derate.rst

The grade script applies these factors, and ``scripts/sram_derate.py``
fails when the script or this table differs from what it derives.

6 Floorplan
===========

The outline is a 2:1 rectangle with the long side east-west. It is sized
at the first synthesis so that the standard cells of the scan netlist
(every flop counted as its scan flop) and the nine SRAMs fill 50 % of the
core, and it is fixed at RTL freeze. The scan netlist of 74,486 cells
(16,072 flops, 17,100 um2 before the scan swap) gives a core of
271.08 x 135.54 um in a die of 276.48 x 138.24 um, at 50.08 % starting
utilization. The outline is written as numbers in the floorplan settings,
and the release netlist starts at 50.05 % in release 1.0 (run 09) and
at 50.09 % in release 1.1 (runs 12 and 13). The data flows from west to
east.

==================================  =============================================
Region                              Contents
==================================  =============================================
West band                           RX and frame input registers, sequencer,
                                    core reset synchronizer, first bus stage
Lane columns, west to east          lane 0 (IM3), lane 1 (IM5), lane 2 (IM7)
North edge of each column           detector SRAM pair
South edge of each column           MAC SRAM
Middle of each column               NCO, mixer and CIC
North edge, middle lane             ring node and register file
East band                           second bus stage
==================================  =============================================

Every SRAM stands in R0 or MX, so its pins face west into a channel of
about 6 um. Pins on the west and east edges use M4 and M6, and pins on the
north and south edges use M5 and M7.

Signals use M1 to M7. The power grid has straps on M8 and M9 only, with
via stacks down to the standard-cell rails and to the SRAMs' M4 supply
pins. The clock trunks of all three clocks, from the root to the last
buffer level above the leaves, are routed on M6 and M7 only. The core
clock enters on the west edge and runs as a horizontal trunk on M6 along
the middle of the die with vertical M7 branches into each lane. The bus
takes a band of M6 tracks along the south side, clear of the core trunk.
The static IR drop limit is 2 % per rail, with each SRAM counted at 3 mW.

In the layout of release 1.1 (run 12) the core clock reaches its
registers 316 to 351 ps after the port at the slow corner, 230 to 258 ps
at the typical corner and 185 to 211 ps at the fast corner, the bus clock
212 to 218, 153 to 159 and 120 to 131 ps, and the ring clock 132 to
133, 95 to 96 and 76 to 77 ps.

7 Test
======

Full scan has eight chains of equal length within one register, stitched
by location, with a lockup latch where a chain passes from one clock tree
to another, except behind a spare pair (section 9.3). Every flop is on a chain except the reset synchronizers'
flops, and no chain ends on a synchronizer's first stage. ASAP7's scan
flop has only an inverted output, so each chain inverts from flop to flop.
Each ``scan_out`` is the last flop of its chain gated with ``scan_mode``,
so it is held low in functional mode.

8 Clock Gating and Power
========================

Release 1.1 gates each unit's registers at the rate at which they load.
Release 1.0 had one gate per lane, which closes only for a disabled lane,
so with a lane on every one of its registers took every ``core_clk``
edge. The sign-off power check of release 1.0 (TT, workload activity)
gives 110.5 mW, of which the SRAMs take 54.8 mW and the logic 55.7 mW:
sequential cells 25.4 mW, combinational cells 17.8 mW and the clock tree
12.4 mW, 11.8 mW of it in the leaf trees. A flop that takes the clock
with its data still costs 1.35 uW at TT, and its share of the leaf tree
0.74 uW, so the clock, not the data, sets most of the logic power.

8.1 Gates
---------

Every new gate is an instance of the clock gate wrapper with ``scan_en``
as its test enable. Its enable is the load condition that the registers
behind it already have, or a superset of it, widened by the unit's
synchronous reset. In every cycle in which a register's release 1.0
clock pulses and its new clock does not, the register holds its value,
so every register carries the same value as in release 1.0 in every
cycle. A gate of a lane unit is also closed while the lane is off, when
release 1.0's lane gate was closed. The core reset and the lane-clear
cycle (the unit reset below) open every gate, because both clear state
through a synchronous reset that a closed gate would skip.

A gate that is held open, or opened in more cycles than its registers
load, changes no port output. Each enable is kept a small function of
existing state, so that the mutant check's proof can decide such a
mutant, and the mutant check runs on the gating RTL before the layout
work. Two terms of a lane unit's enable cannot be seen at the ports at
all: ``lane_on``, because a disabled lane's outputs are masked and its
lane-clear cycle resets the unit again, and the core reset, because a
lane can only start through a lane-clear cycle. Mutants of these terms
that survive are listed with this reason. Such a mutant changes the
values of registers while the lane is off, which the register by register
formal comparison with release 1.0 reads.

The gates of each lane are listed below, with their enables, the share
of workload cycles in which they are open (duty, in percent) and the
expected saving of the three lanes together. ``unit_reset`` is the synchronized core reset or
the lane-clear cycle, and ``lane_on`` the lane's effective enable.

=====================  ========================================  =====  =====================================================  =====  =========
Gate                   Registers                                 Flops  Enable (or ``unit_reset``)                             Duty   Saving
=====================  ========================================  =====  =====================================================  =====  =========
NCO phases             phase high and low parts and carry,       132    ``lane_on`` and a registered one-hot band bit          44.7   0.47 mW
                       four bands
CIC integrators        both integrators of I and Q, sample       364    ``lane_on`` and the mixer output valid                 44.7   1.26 mW
                       counts, four bands
CIC first comb         first comb state, four bands              176    ``lane_on`` and the decimated value's valid            5.6    1.00 mW
CIC second comb        second comb state, four bands             176    ``lane_on`` and the first difference's valid           5.6    1.00 mW
CIC output queue       16 entries of 38 bits                     608    ``lane_on`` and a CIC output                           5.6    3.46 mW
MAC sequencer context  taken entry, per-band positions and       170    ``lane_on`` and a queue pop or an entry taken          8.4    0.96 mW
                       fill counts, step context
Detector valid bits    256 valid bits of each bank               512    a frame start or the add cycle of an update            1.4    3.21 mW
Detector update        pending input, latched update operands    91     a new power value or the start of an update            2.8    0.54 mW
=====================  ========================================  =====  =====================================================  =====  =========

Outside the lanes two groups of registers are gated. The enables use the
synchronized core reset in place of ``unit_reset``.

=====================  ========================================  =====  =====================================================  =====  =========
Gate                   Registers                                 Flops  Enable (or the core reset)                             Duty   Saving
=====================  ========================================  =====  =====================================================  =====  =========
Sequencer FIFO,        eight entries of 28 bits                  224    the band's registered RX valid                         11.2   1.61 mW
per band
Register file          captured access, LANE_EN, SHIFT, FREQ,    456    an access captured or pending                          0.1    0.95 mW
configuration          entry read address
=====================  ========================================  =====  =====================================================  =====  =========

The saving of a group is its flops' power in release 1.0 and their leaf
tree share, times the closed share of cycles. The 29 gates (eight in
each lane and five outside) save about 14.5 mW, less 0.1 mW for the
gates themselves, which puts the logic power near 41 mW against the
target of 44 mW. The phases and the integrators of the four bands share
one gate each, though a gate per band would open in 11.2 % of cycles and
save 1.05 mW more. Sign-off's RTL reader keeps an array written on four
clocks as a memory that it cannot map, and the bands' integrators feed
one another's paths through the shared select, which one tree serves
best. With every register clocked
only in the cycles that load it the saving would be about 20 mW, which
would leave about 36 mW of logic power. The gap is the free-running
pipelines of section 8.2, which release 1.0 clocks in every cycle and
whose registers would hold other values if gated.

Over the whole workload run, its start before the first samples
included, no gate opens in more cycles than planned, to the plan's
rounding: the NCO phases and CIC integrators in 42.78 % of core cycles,
the combs and the output queue in 5.36 %, the MAC sequencer context in
8.03 %, the detector valid bits in 1.35 % and its update in 2.69 %, the
sequencer FIFOs in 10.70 % and the register file in 0.11 %, with the lane
gates open in 99.31 % (gate duty check, run 14). Samples flow in 95.7 %
of the workload's cycles, so the gates of the sample path measure about
0.96 of their planned duties. The MAC sequencer context gate opens in 1.5
cycles per CIC output, not in two. Its entry register is refilled in the
cycle in which the engine takes it whenever the next output waits in the
queue, so a pop and a take then share one cycle. On the workload a group
of writes on an idle engine opens the gate in 8 cycles, a group of
halfband outputs in 6, and a group with compensation outputs, which runs
into the next group of writes, in 10 for the two, so 16 outputs take 24
cycles. The planned duty is 1.5 x 4 x 15.36 / 1100 = 8.4 %, against
8.03 % measured. The check, ``make gate-duty``, runs the testbench's
workload with a counter in every gate and fails where a gate opens in
more than its measured duty plus half a point, so a widened enable that
no port and no register shows is seen in the duty.

8.2 Registers on the Free and the Lane Clock
--------------------------------------------

The registers below keep the clock of release 1.0, for the reasons
given.

==================================================  ==================  ====================================================
Registers                                           Clock               Reason
==================================================  ==================  ====================================================
Reset synchronizers, lane enable and lane clear     free                they open the gates, and release the resets
Frame and bin stage, bank select, frame counter     free                every lane swaps at every frame start
Pipeline valid bits of every unit                   free or lane        they must clear at reset and lane clear, and tell
                                                                        each stage when to load
Sticky flags and event registers                    free                a flag is set in the cycle of its event
Ring read path (ring state, read data, hold         free                the ring can always read a lane
registers, entry high word)
NCO, mixer and CIC output pipelines, detector       lane or free        they load in every cycle in release 1.0, and gating
input pipeline, broadcast copies                                        by stage valid would leave other values in idle
                                                                        stages (about 0.9 mW a lane)
MAC data path (multipliers, accumulators, reads)    lane                the SRAM port is busy in 66 % of cycles
Transmit bus stages                                 bus                 they load on every bus clock edge
==================================================  ==================  ====================================================

The detector's valid bits and bank select stay on the ungated core clock
in the sense of the specification: their gate opens in every frame start
cycle, so every lane swaps its banks and clears the new active bank's bits
at every frame start, enabled or not. The ring read path only reads the
valid bits, so the ring can always read a lane. A disabled lane's MAC
output is still masked, so its detector takes no update. The lane gates
stay one per lane, with the enable of release 1.0.

The pipelines that stay on their clock were left out on purpose. Gating a
stage by the valid bit of the stage before it keeps every port output,
but such a register then holds a stale value where release 1.0 held the
garbage of an idle cycle, so the two designs no longer match register by
register, and the comparison of the two rests on simulation alone.

8.3 Gates in the Clock Tree
---------------------------

Every gate stands at the station nearest the mean x position of its
registers and drives a leaf tree of its own. The placement does not keep
every unit inside its lane column, so a gate can stand at a neighbouring
lane's station. Each station of the trunk is a pair of buffers driven by
the same arm: the station drives the north and south taps, and the gate
station beside it drives the clock gates, the lane gate among them. So
every register is the same number of cells below its arm whether it is
gated or free: arm, station or gate station, tap or gate, leaf tree. The
sequencer FIFO gates stand at the west station, and the register file
gate at the station nearest its registers. The tap latencies are evened
out after the trees are built, with pad cells after the earlier tap or
gate, so gated and free branches that share paths are balanced to within
half a pad cell. A gate inside a leaf tree would instead add one cell,
about 35 ps at SS, to its branch only, so that a path from a gated launch
to a free capture lost about 39 ps with the end-of-life derate and a hold
path into a gated register about 15 ps at FF.

The enable of a gate at a gate station is launched by a register at leaf
latency and checked at the gate's clock pin, which the clock reaches at
the station's latency. Its budget at SS with the grade is given below.

=====================================================  =========  ==================
Item                                                   ps         Remaining (ps)
=====================================================  =========  ==================
Period                                                 909        909
Setup uncertainty                                      27         882
Launch clock below the station, derated (1.113)        226        656
Register clock to output, derated                      95         561
Gate enable setup, SS, slow enable edge                50         511
=====================================================  =========  ==================

The launch clock figure is that of release 1.0 at the lane 1 station
(168 ps to the station and 394 ps to the registers, late, run 10), and
the shared path up to the station gives back about 30 ps of
reconvergence pessimism. The gate's enable setup is 36 to 39 ps at SS
for the release's lane gates and 50 ps for a slow enable edge. An enable has one to three levels of logic after
its registers and runs at most one lane column (about 70 um), so it has a
large margin. No gate enable has a multicycle or false path.

A path between registers of two gates, or of a gate and a tap, shares
its clock only down to the arm, where two registers on one leaf tree
shared it down to a leaf buffer. The reconvergence pessimism that the
shared part gave back is lost on the rest: about 0.163 of the newly
unshared delay at SS and 0.10 at FF. Such paths lie mostly inside the
CIC and the detector, where a path into an integrator from the mixer lost
about 24 ps of setup slack on the release 1.0 layout. The flow repairs them after the
tree, at global routing and on the routed design, and the release run
reads them at SS and FF.

8.4 Power Budget by Unit
------------------------

The budget below gives release 1.0's power by unit on the workload at TT
(run 10), the expected power of release 1.1 and the power that the
release run measured (run 12). The budget counts a unit's flops and their
leaf tree share, and the measured column the unit's flops, logic and
clock tree, so the two columns of release 1.1 differ by the units' logic.

==============================  ===============  ===============  ===============  ===============
Unit (three lanes together)     Flops            Release 1.0      Release 1.1      Measured, 1.1
==============================  ===============  ===============  ===============  ===============
MAC engine and queue            4,077            8.99 mW          4.60 mW          7.77 mW
Detector                        3,813            7.97 mW          4.21 mW          4.95 mW
CIC                             2,670            5.97 mW          2.71 mW          5.10 mW
NCO                             1,914            5.22 mW          4.75 mW          8.10 mW
Mixer                           1,023            3.10 mW          3.10 mW          7.05 mW
Sequencer                       1,085            2.36 mW          0.76 mW          1.68 mW
Register file                   555              1.18 mW          0.23 mW          0.19 mW
Transmit bus                    514              1.54 mW          1.54 mW          4.77 mW
==============================  ===============  ===============  ===============  ===============

The SRAMs' figure is reported apart. The abstract view charges each
macro's Liberty energy at every clock edge, whether or not the macro is
enabled, and a real macro spends most of its energy per access, so that
figure is an estimate and the SRAM clocks are not gated.

9 Spare Cells
=============

Release 1.2 places spare cells in the base layers, so that a later change
of the logic can be made in the metal layers alone. The RTL, the function
and every target of release 1.1 stay. The spares stand in clusters on a
grid over the rows, each cluster with the cells that a small logic change
usually needs, and they are placed, tied and held before global
placement.

9.1 Mix and Count
-----------------

Every cluster holds the cells below, in LVT like the design's logic. The
flops and the clock gate are the cells that the design's registers and
unit gates use.

=========  ======================  =====  ==========
Function   Cell                    Count  Width (um)
=========  ======================  =====  ==========
inv        INVx1_ASAP7_75t_L       4      0.162
buf        BUFx2_ASAP7_75t_L       2      0.270
nand2      NAND2x1_ASAP7_75t_L     3      0.324
nor2       NOR2x1_ASAP7_75t_L      3      0.324
aoi22      AOI22x1_ASAP7_75t_L     1      0.540
oai22      OAI22x1_ASAP7_75t_L     1      0.540
xor2       XOR2x1_ASAP7_75t_L      1      0.648
xnor2      XNOR2x1_ASAP7_75t_L     1      0.648
sdf        SDFHx1_ASAP7_75t_L      2      1.350
icg        ICGx2_ASAP7_75t_L       1      1.026
tielo      TIELOx1_ASAP7_75t_L     1      0.162
tiehi      TIEHIx1_ASAP7_75t_L     1      0.162
=========  ======================  =====  ==========

A cluster is 9.56 um of row, 2.58 um2, laid out as three adjacent rows of
3.08, 2.27 and 4.21 um with the ties in the middle row. The 71 clusters
of section 9.2 take 183 um2, 1.2 % of release 1.1's 14,942 um2 of
standard cells.

Every logic spare is of drive x1 or stronger, because a weaker cell
cannot drive a useful wire. The table gives the wire at which each cell's
output transition reaches the 90 ps limit at SS, with a 40 ps input
transition, one 0.6 fF sink and 0.173 fF per um of wire, from the kit's
slow Liberty tables.

==========  =========  ==========  =========
Cell        Wire (um)  Cell        Wire (um)
==========  =========  ==========  =========
NAND2xp5    23.5       NAND2x1     35.5
NOR2xp33    10.5       NOR2x1      38.7
AOI22xp5    16.0       AOI22x1     34.7
XOR2xp5     16.2       XOR2x1      36.9
INVx1       38.7       OAI22x1     33.4
==========  =========  ==========  =========

The shortest of these, 33.4 um for the OAI22, is well over the 25 um
reach of section 9.2, which leaves a change's wire to the nearest spare
room for detours.

9.2 Placement
-------------

The reach of a function is the largest Manhattan distance from the centre
of a placed standard cell to the centre of the nearest spare of that
function, and it must be at most 25 um. On a square grid it equals the
pitch. The clusters stand on six grid rows, whose nodes are offset by a
quarter or three quarters of the row's pitch, alternately, so that the
nodes of neighbouring rows interleave.

=========  =======================  ==========  ===================================
Grid row   Height above core (um)   Pitch (um)  Logic
=========  =======================  ==========  ===================================
0          9                        22.6        MAC engine, sequencer
1          31                       22.6        MAC engine, CIC
2          60                       19.4        NCO, mixer, CIC
3          82                       22.6        NCO, CIC, detector
4          104                      22.6        detector, register file, sequencer
5          126                      22.6        detector, ring node, sequencer
=========  =======================  ==========  ===================================

A node moves along its row, by up to 8 um, to the nearest place where a
whole cluster (4.3 by 0.81 um) fits on free rows outside the keep-outs
below, and a node with no such place is dropped. The planner then
measures the reach from points on every row piece of every fourth row, a
micron apart, and adds a cluster where the reach exceeds 22 um, which
keeps 3 um for the spread of a cluster's cells and the sites that the
insertion finds. The plan has 61 grid clusters and 10 added ones, at the
SRAMs' corners, at the edges of the bus repeater bands and in the corners
of the north pockets between the detector SRAMs. An added cluster takes
the number of the nearest grid row.

==================================  ===================================================
Keep-out                            Extent
==================================  ===================================================
SRAM pin channel                    the 6 um channel west of each SRAM and 4 um beside it
Bus repeater bands                  0 to 5.4 um and 42 to 56 um above the core's edge
Bus stage and west input fences     the placement fences of gplace
Core clock stations and gates       3 um around each station, and its gate block
Core clock taps and trunk buffers   3 um around each tap, the root, feed and hub
Bus and ring clock buffers          3 um around each buffer of the trunks
==================================  ===================================================

The bus repeater bands are where the bus's repeaters stand in the layout
of release 1.1, along the south edge and above the MAC SRAMs. The middle
grid row, over the NCO, mixer and CIC, has the finest pitch, but the
reach sets the density elsewhere. The north pockets between the detector
SRAMs need two clusters in each grid row to reach their corners, so the
detector and ring area (the north band east of 40 um) holds 10 clusters
over 3,858 um2 of rows, 1.00 of the uniform density of 71 clusters over
27,462 um2, where at least two thirds are needed.

The clusters are placed in the pins and taps stage, after the taps and
before global placement, so the starting utilization stays that of the
scan netlist. They are fixed, and every spare and tie net is held
against resizing, buffering and removal by the repair steps, the hold
repair and the routed-design ECO. The scan stitch and the tree let a
spare flop or gate go only to connect its chain or clock pin. Fill
follows as usual.

9.3 Connections
---------------

Every logic input of a spare is tied to its cluster's tie-low cell, and
every logic output is left open. The tie-low cell drives 32 pins within
its cluster's 4.2 by 0.81 um: the 30 logic inputs and the two flops'
data inputs. One tie for the cluster keeps a change's disconnections
inside it, and the repair steps, which warn that the tie holds many
pins, leave it as held. The tie-high cell's output is open, for a change
that needs a constant one.

A flop whose clock pin is tied low is an unclocked register to the timer,
so the two flops of a cluster hang on the cluster's own clock gate, whose
enable and test enable are both ``scan_en``. The enable is not tied
low, because the sign-off timer takes a gate whose enable is a constant
low for a closed gate whatever its test enable, so the spare flops lost
their shift clock there and the scan outputs behind them went untimed.
On ``scan_en`` the gate is closed in functional mode all the same. Each half
of a trunk station with spare gates has a spare tap beside its register
tap, driven by the station, and the leaf trees below the spare tap take
the spare gates only. So the gates sit at the registers' depth below the
station, with no gate above them, the registers' trees and the gate
stations stay as built, and the tap latencies are evened out with the
others. In functional mode the gate stays closed and the spare flops take
no clock edge. In scan shift the gate is open and the spare flops shift
like every other scan flop, with data inputs tied low and scan enables
on ``scan_en``. The eight chains grow by 142 flops to 2,026 each. Groups
of fewer than four flops behind a gate, which are the spare pairs, end
each chain, each pair next to the one before it, behind one lockup
latch. So in functional mode a spare flop feeds only other spare flops
and the scan output, and stands in no register's cone. No lockup latch
follows a spare flop, because its gate puts its clock a cell later than
the trees around it, and the shift mode's hold repair covers the rest.

Each spare is named by its cluster's grid row, its column from the west
and its function, for example ``spare_r2_c07_nand2_1``. The tie net is
``spare_r2_c07_low`` and the gated clock ``spare_r2_c07_clock``.

9.4 Power
---------

With every input low the spares leak about 24 nW a cluster at TT, 1.7 uW
in all. Each spare gate's clock pin (2.3 fF) takes the core clock at
every edge while its latch holds the enable low, and the spare taps'
leaf trees carry that clock to the 71 gates. The spare flops take no
edge. The sign-off power check on the workload in release 1.2's release
run (run 20) gives the groups below against release 1.1 (run 13), in mW.
The clock tree takes 0.61 mW of the 0.78 mW, and the logic power stays
under the 44 mW target.

===============  ===========  ===========
Group            Release 1.1  Release 1.2
===============  ===========  ===========
Sequential       16.28        16.34
Clock tree       8.44         9.05
Combinational    17.86        17.98
Logic            42.59        43.37
SRAMs            54.79        54.78
Total            97.37        98.15
===============  ===========  ===========

9.5 Checks
----------

The project's spare check (``make check-spares``) reads a layout against
the plan. It counts the spares by function and by cell against 71 times
the mix, lists each cluster's planned point and placed box, and fails on
a spare that is missing, resized, moved, no longer fixed or connected
otherwise than section 9.3 gives. It measures the reach of each function
from every placed standard cell but fill, taps and spares, which must be
at most 25 um, and the density of the detector and ring area, which must
be at least two thirds of the uniform density. CI runs it on the placed
layout and ``make signoff`` on the final one, and sign-off's faults check
sees it fail on a removed cluster and on a spare that was resized and
connected.

The floorplan check and the scan shift simulation take the spare flops as
scan flops. The final database of the release is the base of later
metal-only changes, so two clean builds of the release commit must give
the same final DEF.

9.6 Using a Spare
-----------------

A later change finds the nearest free spare of a function by name and
location, such as ``spare_*_nand2_*`` nearest to the cells it changes. It
disconnects the spare's inputs from the tie-low net, connects them and
the output to its own nets and routes them in the metal layers. No cell
is inserted, resized or moved, so the routed-design ECO stage does not
run, and a hold or transition repair must itself use spares. A change
that needs a register takes a spare flop, connects its data input, and
drives the cluster gate's enable with a net that covers every cycle in
which the flop must load, with ``scan_en`` kept as the test enable. A gate
whose enable is tied high would pass no edge in the flow's timer and leave
the flop's paths untimed (section 10.2). The flop keeps its chain
position and has no reset. The change lists the spares it uses, so that
the spare check judges the others against the plan. Sign-off's frozen
check compares such a change with this release's final database, with the
base layers, placement, pins and outline kept.

10 Release 1.3 Metal-Only Change
================================

Release 1.3 is the first change made on release 1.2's base layers. It adds
the access error flag ``STATUS[24]`` and the ``REVISION`` register at
0x0020 to the register file, as Fellhorn-IMD Intermodulation Detector
Bank: Interface, sections 3.4 and 4 give. Every other register, port and
timing of the interface stays as in release 1.2. The new logic is built
from the spare cells of section 9 and connected in the metal layers alone,
so that a respin takes new masks for M1 to M5 and V1 to V4 only.

10.1 What Changes and What Stays
--------------------------------

The layout of release 1.3 keeps everything of release 1.2 except the
wiring of the nets that the change reconnects, as the table shows.

=========================================  =================================================
Part of the layout                         Release 1.3
=========================================  =================================================
cells, their places and the fill           as in release 1.2, none added, removed, moved
                                           or resized
pins, their order and the outline          as in release 1.2
power grid, its rails and via stacks       as in release 1.2, their shapes on M1 to M5
                                           included
clock tree and its trunks on M6 and M7     as in release 1.2
wiring on M1 to M5 and V1 to V4            changed on the nets of the change only
V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad    as in release 1.2
=========================================  =================================================

The released RTL, testbench, model and scripts stay as they are, so that
make still rebuilds release 1.2 from its own commit. The RTL and
testbench changes are patches in ``eco/`` that make applies to copies, and
the patched RTL is the reference of the change. The eight scan chains keep
2,026 flops each, because the spare flop that the change takes keeps its
place at the end of its chain.

The reference model of section 3 covers the data path only, from the
input sequencer to the detector entries and the flags that the data path
raises. It has no register file, so release 1.3 needs no model change.
The case files that ``model/make_cases.py`` writes for the testbench
compare ``STATUS`` under masks that hold only the released flags (at most
0x0007_070F), so they stay valid as well.

10.2 Size of the Change
-----------------------

The decode of 0x0020 must compare all 16 address bits, because 0x0021 to
0x0023 are unaligned and must still answer with an error, and no other
address may alias it. The spare mix (section
9.1) has no three- or four-input AND, so the 16 inputs take at least 15
two-input gates in four levels. Two terms follow the decode. The read term
sets bit 0 of the read data on a read of 0x0020, and the error term clears
the error answer of that read (an AOI22 and an OAI22, each with one pin
tied). The decode therefore takes at least 17 gates before inverters when
it is built from the address bits alone. The released netlist already
decodes groups of address bits for its own registers, and each such net
that is found by its function rather than by its name saves the gates
below it.

The flag takes about six gates more, as listed below.

=====================================  ==========================================  ====================
Term                                   Function                                    Cells
=====================================  ==========================================  ====================
set or hold                            an error in the pending access, or the      AOI22
                                       flag without a clear
clear                                  a ``STATUS`` write with bit 24 set          NAND2
core reset                             the synchronous reset ahead of the flop     NOR2
flag from the flop                     the flop gives QN only                      INVx1
read of ``STATUS``                     the flag into read data bit 24, beside      AOI22 and INVx1
                                       the released bit
``STATUS`` read decode                 where no released net gives it              NAND2 or NOR2
=====================================  ==========================================  ====================

The flag is held in one spare scan flop (``SDFHx1``). It has only an
inverted output and no reset, so the synchronous core reset enters its
data logic. Its cluster's clock gate opens on the three terms that enable
the register file's configuration gate (a core reset, a capture or a
pending access), which cover every cycle in which the flag can change,
and its test enable stays ``scan_en``. A gate whose enable is tied high
would pass no edge in the flow's timer, and the flag's paths would then go
untimed in every stage before sign-off. The cluster's other spare flop
shares the gate, so it takes the same edges with its data input still
tied low. It feeds only its chain, and it costs a little clock power.

Decode and flag together come to about 23 gates, most of them NAND2 and
NOR2, of which a cluster holds three each. The change therefore takes
four clusters or more, and some of its nets run from cluster to cluster.
Neighbouring clusters of one grid row stand 19.4 to 22.6 um apart, but
those of neighbouring rows about 33 um apart (22 um between the rows and
half a pitch between their interleaved nodes). The x1 cells reach the
90 ps limit at 33 to 39 um (section 9.1), so a net longer than about
30 um gets a spare ``BUFx2``.

The access address flops (``SDFHx1`` and ``SDFHx2``) each drive an
inverter and up to four decode pins already. With those loads an
``SDFHx1`` output reaches the 90 ps limit at SS with about 25 um of added
wire at 0.1 fF/um, or about 10 um at the flow's 0.173 fF/um. The decode
therefore takes a bit from the flop only where its first gate stands
close by, and otherwise from that inverter or from a released decode net.

10.3 Timing Estimate at SS
--------------------------

The timing of the change's paths is estimated below from the kit's slow
Liberty tables (LVT, 0.63 V, 100 C). Each stage's delay and output
transition are interpolated at its load and input transition. The
assumptions are these:

* Wire of 0.1 fF/um, typical of short M2 and M3 routes after extraction,
  and 0.032 kohm/um. A net runs 3 um inside a cluster, 15 um from an
  address flop to its first gate, 33 um between clusters of neighbouring
  rows through a ``BUFx2``, and 20 um from the last gate to a hold
  register.
* A 40 ps transition at every clock pin. An address flop's output already
  carries 2.3 fF of pins, the middle of the 1.1 to 3.3 fF that its
  released loads take, and 10 um of wire.
* The decode as four levels of NAND2 and NOR2, then the read and error
  terms and the flag's terms of section 10.2.
* Cell delays on data and launch clock derated by 1.05 x 1.06 = 1.113,
  and the 97 ps of skew and unshared clock derate that section 5 budgets
  within a lane, because the register file's registers stand in one
  place. A path from the configuration gate's registers to a tap's
  registers shares its clock down to the arm only (section 8.3). The
  unshared part, the station and the clock below it, is about 230 ps at
  SS by the figures of section 8.3, and 0.163 of it with 15 ps of skew
  comes to about 52 ps, inside that budget.
* The flag flop clocked one gate later than the register file. The spare
  ``ICGx2`` with its two flops' clock pins takes 24.7 ps at SS. It counts
  at 0.95 on a capture clock (+23.5 ps) and at 1.113 on a launch clock
  (-27.5 ps).

The cells' delays and output transitions at a 40 ps input transition,
for the worst input and edge and without derate, are listed below at the
loads of a net inside a cluster (1.3 fF) and of a net between grid rows
(4.3 fF).

===========  ================  ==============  ================  ==============
Cell         Delay, 1.3 fF     Transition      Delay, 4.3 fF     Transition
===========  ================  ==============  ================  ==============
INVx1        19.8              27.0            37.1              57.5
BUFx2        30.6              14.4            37.9              30.4
NAND2x1      25.5              31.8            41.7              63.3
NOR2x1       21.1              29.2            36.1              58.8
AOI22x1      25.3              35.5            40.6              65.9
OAI22x1      25.5              35.3            40.8              66.0
===========  ================  ==============  ================  ==============

The address flop (``SDFHx1``) takes 94.3 ps from clock to QN at 5.8 fF,
with a 79 ps output transition, and its setup is 25.0 ps at 40 ps on data
and clock.

The period of 909 ps less 27 ps of setup uncertainty and the 97 ps above
leaves 785 ps. The paths come out as follows, in ps.

============================  =====  ============  ==============  =====  ======  ======
Path                          Cells  Clock to QN   Logic and wire  Setup  Clock   Slack
============================  =====  ============  ==============  =====  ======  ======
address to ``err_hold``       8      104.9         230.2           26.1   0.0     +423.8
address to ``rdata_hold[0]``  7      104.9         203.1           24.7   0.0     +452.3
address to the flag flop      10     104.9         280.0           23.3   +23.5   +400.3
flag to ``rdata_hold[24]``    3      70.5          85.5            24.7   -27.5   +576.8
============================  =====  ============  ==============  =====  ======  ======

The cells are those after the launching flop, the buffer included, and
the clock column is the flag flop's later clock. At the flow's placement
estimate of 0.173 fF/um the slacks fall by 22 to 58 ps, to +342 ps on the
path into the flag flop. Setup at SS is therefore not where the change is
at risk. Three other effects are, and the change's own timing and
electrical reports must read them:

* The new branches load released nets. An address flop's output reaches
  79 ps of transition with a 15 um branch at 0.1 fF/um and 99 ps at
  0.173 fF/um (section 10.2).
* Each hold register that the change feeds (``err_hold``,
  ``rdata_hold[0]`` and ``rdata_hold[24]``) would get two more cells ahead of
  its data input if built as a gate behind the released inverter. Every
  released path into those pins, from the read multiplexer and the
  detector read data, would then grow by 52 to 56 ps with the derate,
  which the mapping of section 10.4 avoids.
* The flag flop's later clock costs hold at FF on the short paths into
  it, the reset and clear terms.

The spare gate's enable is set up at the gate's clock pin, which stands
at the registers' depth below its station (section 9.3). That pin sees
the clock later than the configuration gate at its gate station, so the
enable has more time there than at the configuration gate itself (section
8.3). Its setup is about 55 ps at SS for a 60 ps enable transition.

These figures are estimates from the Liberty tables and assumed wire.
The measured figures of the change come from its layout run (section
10.5).

10.4 Mapping onto Spares
------------------------

The patched RTL is synthesized by the released script, and its netlist is
the reference of the change. The difference is mapped by hand onto 27
spares of four clusters next to the register file, and written as the
list ``eco/spare_connections.txt`` of pins and their new nets, which the
change stage reads. Nets of release 1.2 that already carry a needed term
were found by their logic function over the access registers
(``eco/net_functions.py``), and the spares by place
(``eco/spare_query.py``). The table lists the terms that the change
reuses.

=====================================  ==============================================
Released net                           Function
=====================================  ==============================================
``_044923_``, ``_028832_``             ``access_addr[15:8]`` and ``access_addr[3:0]`` zero
``_056243_``                           ``access_addr`` = 0x000C, a hit on ``STATUS``
``_074364_``                           the complement of the released error term
``_063518_``                           no ``STATUS`` write in the pending access
``_063377_``, ``_057337_``             neither a pending access nor an entry answer;
                                       an entry answer
``_076385_``, ``_076389_``             the complements of the released next states of
                                       ``rdata_hold[0]`` and ``rdata_hold[24]``
``net23498``, ``net23530``             the synchronized core reset and its complement
``net10926``                           the capture term of the configuration enable
=====================================  ==============================================

With these the decode of 0x0020 takes five two-input gates instead of 17,
because the released netlist decodes bits 15 to 8 and bits 3 to 0 for its
own registers. The 27 spares are 7 NAND2, 6 NOR2, 2 AOI22, 3 OAI22, an
XNOR2, 4 inverters, 2 buffers, the scan flop and its clock gate, used as
follows.

==================  ==========================================================  =====
Cluster             Function                                                    Cells
==================  ==========================================================  =====
``spare_r5_c04``    decode of 0x0020 and its read term, the error term without  12
                    that read, the answer of a register access, the read of
                    ``STATUS``, and buffers for the pending term and the flag
``spare_r5_c05``    read data bit 0 and bit 24, and the error answer without    5
                    the read of 0x0020
``spare_r5_c03``    the flag's set, clear and reset terms, and the gate enable  8
``spare_r4_c02``    the flag register and its clock gate                        2
==================  ==========================================================  =====

Three choices follow from what the release layout allows:

* The error answer of a read of 0x0020 is removed at ``err_hold`` alone,
  through the AND term of its multiplexer, and read data bit 0 is set
  beside the released bit. The released error net itself stays as it is,
  because it is routed on M6, and the read data of the other bits is
  already zero on that read.
* The configuration gate's enable net is routed on M6 and M7 from the
  register file to its gate, so the flag's gate takes a copy of the same
  three terms from two spares instead of that net.
* The flag register is ``spare_r4_c02_sdf_1``, which follows a lockup
  latch in its chain. With another spare flop ahead of it, the equivalence
  check of sign-off took that unclocked spare into the flag's cone and
  could not decide it. The flag register stores the flag itself, as the
  reference does, and each reader inverts its QN output.

The two inverters that drove the read data registers' inputs in release
1.2 are left in place with their outputs open, and the spare gates take
their inputs' complements instead, so that each of those paths keeps one
cell. The longest new net, ``eco_error_enable``, runs 30.6 um from a
NAND2 to the flag's clock gate, and the released nets that gained a
branch run up to 54.6 um with their own drivers (the reset and its
complement, and a write data buffer). The flag's read path runs through a
spare ``BUFx2`` between the clusters, and the far loads of the pending
term through another.

10.5 Measured Timing of the Change
----------------------------------

The change's layout was timed by the flow's timer with its extracted
parasitics, at SS with the grade for setup and at FF for hold (run 21;
``make change-paths`` gave the same figures in the release run, run 24).
The worst setup and hold of the block are those of release 1.2, and the
patch's own paths are these.

=====================================  ===================  ==================
Endpoint                               Setup, SS (ps)       Hold, FF (ps)
=====================================  ===================  ==================
``rdata_hold[0]``                      +90.4                +50.0
``rdata_hold[24]``                     +86.0                +37.0
``err_hold``                           +287.7               +34.3
flag register, data input              +225.9               +46.1
flag register, from its output         +560.6               +25.2
flag gate enable                       +254.5               +72.4
=====================================  ===================  ==================

On release 1.2's layout the first two endpoints have +148.3 and +172.3 ps
of setup, so the change costs them 58 and 86 ps. The sign-off figures of
the change are those of its run record.

11 Four-Lane Derivative (Release 2.0)
=====================================

Release 2.0 is a second product built from the same sources. It adds a
fourth order lane, lane 3, which serves IM9, so it holds twelve SRAMs,
three to a lane, on an outline of its own. It is a new base, and every
mask is new. It carries the function of release 1.3 with the lane drop
of releases 1.4 and 1.5 (sections 14 and 15), spare cells as in
section 9, and a revision field that a change of the metal layers alone
can set, so that its own later changes can be metal-only. The three-lane
product stays as released (section 13.6).

Flat, the derivative would place about 145,000 cells, because four lanes
synthesize to 1.31 times three (run 01) and release 1.3 places 110,961.
A whole sign-off run of an ASAP7 block near 150,000 cells needs more than
the 48 GB of the build machines, and a check that cannot run fails. The
four lanes are identical, so the lane is hardened once as a block of its
own and placed four times, and the top level holds the shared logic. The
figures of sections 11 to 13 that rest on the lane's first synthesis and
on the top's planned size are estimates until the top is synthesized.

11.1 Levels
-----------

The derivative has two sign-off levels, each with its own configuration
and its own locked limits.

==============  ==============  ==========================================  ==============================
Level           Top module      Contents                                    Configuration
==============  ==============  ==========================================  ==============================
``imd4``        ``imd4_top``    sequencer, broadcast, frame timer stage,    ``signoff/imd4.toml``, with
                                register file with the revision cells,      ``signoff/imd4.limits.toml``
                                ring node, bus stages, reset
                                synchronizers, scan outputs, four
                                ``imd4_lane`` instances
``imd4_lane``   ``imd4_lane``   one ``imd_lane`` with its three SRAMs and   ``signoff/imd4_lane.toml``,
                                clock gates, and the lane's scan ports      with
                                                                            ``signoff/imd4_lane.limits.toml``
==============  ==============  ==========================================  ==============================

``imd4_lane`` wraps ``imd_lane``, taken with its detector from release
1.4's patched copies (section 14). It names the clock port ``core_clk``
and adds two scan chains (``scan_in[1:0]`` and ``scan_out[1:0]``), and its
other ports keep the names of ``imd_lane``. The top instantiates it four
times as ``g_lane[k].u_lane`` with no parameter override. Nothing in a
lane depends on its order, which lives only in the frequency words that
software writes. The top's clocks, modes, resets, ports, budgets, edges,
drivers and loads are those of sections 2 and 6 and of Fellhorn-IMD
Intermodulation Detector Bank: Interface, section 2.

``NUM_LANES`` = 4 comes from the derivative's own package, top and
register file, which its own design files list (``designs/imd4.json``
and ``designs/imd4_lane.json``). No file that the three-lane builds read
is edited for it (section 13.6).

11.2 Function
-------------

The derivative performs the function of release 1.3 in four lanes. Lane
k serves order 2k+3, and lane 3 is built, clocked, gated and read like
lanes 0 to 2. The broadcast keeps its two register stages and gains
none, so every lane keeps release 1.3's latency from the RX ports to its
bins, and the bin and frame timing of lanes 0 to 2 is that of release
1.3. The register map is release 1.3's at four lanes, with lane 3's
registers at the addresses that the three-lane map keeps free for them,
``ID`` at 0x494D_4404 and ``REVISION`` at 0x0000_0000 (Fellhorn-IMD
Intermodulation Detector Bank: Interface, section 9).

Each bit of ``REVISION`` comes from a revision cell, a tie-high and a
tie-low cell side by side beside the register file's read multiplexer,
with the bit's net on one of the two through M1 and M2 only. A later
metal change sets a new revision by moving those connections. The
revision cells stand behind a wrapper like the clock gates, synthesis
keeps them, every repair step leaves them alone, and the read
multiplexer takes their outputs as signals, so that synthesis cannot
fold the constants into the logic behind them.

Each lane has a core reset synchronizer of its own, placed below the lane
in the south channel, beside the one of the shared logic in the west
band. The synchronized core reset cannot cross the die to the far lanes
and the lane's own reset tree in one period (it missed the lane's 200 ps
input budget by up to 102 ps at lane 3 in run 27), so the raw reset
crosses instead, under the reset ports' bound. Each synchronizer asserts
asynchronously, releases on its second edge and passes the reset port
through in scan mode, as section 2.1 gives. Where two synchronizers
resolve the release differently, a lane leaves reset one edge apart from
the rest of the core. No sample or frame strobe can reach a lane that
early: the first strobe after the reset reaches it on the third edge, and
the first sample later. The minimum reset lengths of section 2.1 hold as
they are, and the comparison with release 1.3 (section 13.3) passes with
four core resets in every run.

The rates of section 1.1 hold per lane. The sequencer's load is
unchanged, and each lane's MAC SRAM port is busy 66 % of the time.

11.3 IM9 Frequency Plan
-----------------------

For a tone pair f1 < f2 with spacing D = f2 - f1, given relative to the
band's centre, the product of order 2k+3 lies at f1 - (k+1) D and
f2 + (k+1) D, so IM9 lies at f1 - 4D and f2 + 4D. Lane k's NCO of band b
is set to one of the two, with FREQ = round(f x 2^32 / 122.88 MHz)
modulo 2^32, which moves it to zero frequency (Fellhorn-IMD
Intermodulation Detector Bank: Interface, section 4.2).
The other tones and products then stand at whole multiples of D from zero.

After the CIC and both FIR stages the chain passes a band of 1.2 MHz on
either side of zero with 0.071 dB of ripple (section 3.5). The chain's
magnitude response, computed from the model's filter tables, is 0.1 dB
down at 1.23 MHz and 3 dB down at 1.58 MHz. From 2.64 MHz to the band's
edge at 61.44 MHz it rejects every frequency by at least 40.1 dB. The
weakest points are the CIC's alias lobes beside the multiples of
15.36 MHz, where nothing else of the chain rejects. The rejection is
below 60 dB only in the windows 13.15 to 14.90, 15.85 to 17.49, 28.75 to
29.86, 31.62 to 32.64, 44.28 to 44.95, 47.24 to 47.84 and 59.74 to
60.19 MHz from zero.

IM9 is measured when both conditions below hold. The table gives each
condition with its formula and, for a pair placed symmetrically about
the band's centre (f1 = -D/2), the spacings at which it holds.

===============================================  ==========================================  ====================
Condition                                        Formula                                     Spacing, symmetric
===============================================  ==========================================  ====================
IM9 and its passband inside the band's samples   abs(f1 - 4D) + 1.2 MHz <= 61.44 MHz, and    D <= 13.387 MHz
                                                 the same for f2 + 4D
the neighbouring products (orders 7 and 11),     chain gain at an offset of D at most        2.587 to 5.267,
one spacing from each IM9 product, rejected      -80 dB                                      6.294 to 9.162 and
by at least 80 dB                                                                            9.949 to 12.930 MHz
===============================================  ==========================================  ====================

IM9 is therefore measured at spacings from 2.587 to 12.930 MHz, outside
the two gaps where the neighbours fall on a transition or alias lobe of
the chain. At a rejection of 60 dB the neighbour condition holds from
2.491 to 13.153 MHz. The spacings of the table are those that
``model/im_plan.py`` prints from the model's filter tables. The chain's
figures above and the weakest rejections in the table below were
computed from the same responses over all tones and products of orders 3
to 9.

The testbench's stimulus places its pairs symmetrically with a spacing of
(5 + b) MHz in band b, and sets the lower product on even bands and the
upper one on odd bands. Lane 3's frequencies and words for that stimulus,
and the weakest rejection that the chain gives any other tone or product,
are these.

======  =============  ==================  =============  ===========================
Band    Spacing D      IM9 frequency       FREQ[3][b]     Weakest rejection, product
======  =============  ==================  =============  ===========================
0       5 MHz          -22.5 MHz           0xD120_0000    60.8 dB, upper IM9 at 9D
1       6 MHz          +27.0 MHz           0x3840_0000    63.1 dB, tone f1 at 5D
2       7 MHz          -31.5 MHz           0xBE60_0000    40.7 dB, lower IM5 at 2D
3       8 MHz          +36.0 MHz           0x4B00_0000    54.2 dB, tone f2 at 4D
======  =============  ==================  =============  ===========================

Band 1's spacing of 6 MHz lies in the first gap, where its neighbours are
64.4 dB down. The testbench compares the entries with the model, not
with a rejection, so the stimulus serves all the same.

11.4 Partition and the Lane's Ports
-----------------------------------

The lane's view closes M1 to M7 over its whole outline, so every signal
between a lane and the top runs in the top's channels and bands. The
configuration enters each lane at its north edge from its own registers
directly above it, the readout leaves there for the register file, and
the broadcast sample, the frame signals, the reset and the scan wiring
enter at its south edge. The lane's ports are listed below. Every port
is on ``core_clk`` in ``func`` and on ``scan_clk``, on the same port, in
``shift``.

=========================  =====  ===  =====  ============  ======================
Port                       Width  Dir  Edge   Clock         Budget
=========================  =====  ===  =====  ============  ======================
``core_clk``               1      in   north  itself        none
``freq``                   128    in   north  core_clk      input 280 ps
``shift``                  4      in   north  core_clk      input 280 ps
``lane_en``                1      in   north  core_clk      input 280 ps
``rd_req``                 1      in   north  core_clk      input 280 ps
``rd_entry``               8      in   north  core_clk      input 280 ps
``rd_ack``                 1      out  north  core_clk      output 210 ps
``rd_data``                64     out  north  core_clk      output 210 ps
``ev_saturate``            1      out  north  core_clk      output 210 ps
``ev_queue_overflow``      1      out  north  core_clk      output 210 ps
``discard_count``          16     out  north  core_clk      output 210 ps
``smp_valid``              1      in   south  core_clk      input 200 ps
``smp_band``               2      in   south  core_clk      input 200 ps
``smp_i``                  14     in   south  core_clk      input 200 ps
``smp_q``                  14     in   south  core_clk      input 200 ps
``frame_start``            1      in   south  core_clk      input 200 ps
``bin_strobe``             1      in   south  core_clk      input 200 ps
``bin``                    6      in   south  core_clk      input 200 ps
``rst_n``                  1      in   south  core_clk      input 200 ps
``scan_en``                1      in   south  scan_clk      0 in func
``scan_in``                2      in   south  scan_clk      909 ps bound in func
``scan_out``               2      out  south  scan_clk      909 ps bound in func
=========================  =====  ===  =====  ============  ======================

The north edge has 225 signal pins and the clock, and the south edge 45,
all on M5 and M7. ``rst_n`` is the top's synchronized core reset, which
the lane uses synchronously, so it is timed like data.

The budgets are those of the lane's functional constraints
(``constraints/imd4_lane_func.sdc``), counted like the block's own
budgets from the mean clock arrival at the lane's registers. Every port
but the scan ports meets a register of the top in one of its two
channels, and a budget is the part of the period spent outside the lane.
It is made up of the terms below, at SS with the derate.

=================================================================  ======
Term                                                               ps
=================================================================  ======
top register, clock to output                                      95
skew and derate between the top's and the lane's clocks            30
top register, setup                                                30
north channel wire with repeaters, to the register file near the   150
middle of the die (146 um at most)
south channel wire from the broadcast, frame and reset stages      75
below the lane (75 um at most)
=================================================================  ======

A north input takes 95 + 150 + 30 = 275 ps, set at 280 ps, a north
output 150 + 30 + 30 = 210 ps, and a south input 95 + 75 + 30 = 200 ps,
each with a minimum of 0. The lane keeps the rest of the period less the
27 ps of setup uncertainty: 602 ps behind a north input, 672 ps ahead of
a north output and 682 ps behind a south input. In ``func`` the scan
enable is held at 0, and ``scan_in`` and ``scan_out`` are bounded to one
period with no hold check, like the block's own scan ports (Fellhorn-IMD
Intermodulation Detector Bank: Interface, section 2.6). Their budgets in
``shift`` come from the lane's shift constraints. The lane's timing views
are written from the functional constraints without the scan enable's
case analysis, so that they keep the arcs of both modes (section 12.5).

12 Four-Lane Floorplan
======================

The outline follows the rule of section 6 for the whole block: a 2:1
rectangle, long side east-west, whose core the standard cells of both
levels' scan netlists and the twelve SRAMs fill to 50 %. The four lane
blocks stand in a row in R0, lane 0 (IM3) in the west and lane 3 (IM9)
in the east. Each is a column with its detector pair at the north edge
and its MAC SRAM at the south edge, with their pins facing west into a
channel of about 6 um. Sizes are in um, on ASAP7 rows of 0.27 um and
sites of 0.054 um, with core coordinates from the core's lower left
corner.

12.1 Size
---------

The lane's first synthesis gives the figures below, and the whole core
follows from them.

=======================================  ===============  ==================================================
Quantity                                 Value            Derivation
=======================================  ===============  ==================================================
lane cells and flops                     20,827, 4,541    probe synthesis of ``imd4_lane``, 300 ps on every
                                                          port
lane area before the scan swap           5,162.4 um2      of which 3 SRAMs of 702.24 um2
scan swap                                331.0 um2        4,541 flops x 0.0729 um2 (DFFHQNx1 0.2916 to
                                                          SDFHx1 0.3645)
lane scan netlist                        5,493.4 um2      3,386.7 um2 of cells and 2,106.7 um2 of SRAMs
four lanes                               21,973.6 um2     4 x 5,493.4
top's own scan netlist                   about 1,380 um2  the top's planned 8,300 cells (section 13.5)
whole block at 50 %                      46,707 um2       2 x (21,973.6 + 1,380)
2:1 core at 50 %                         305.6 x 152.8    the square root of 46,707 / 2, and twice it
chosen core                              307.80 x 153.90  5,700 sites x 570 rows, 49.3 % full
die                                      313.20 x 156.60  margins of 2.70 in x and 1.35 in y, as released
=======================================  ===============  ==================================================

The chosen core is the smallest that holds the lanes at the M9 strap
pitch (section 12.4) and the channels as whole rows, so it starts a
little under 50 %. Outside the lanes the top's cells fill about 15 % of
the area, because its channels hold mainly wiring. The outline is frozen
at the derivative's RTL freeze, when the locked limits of ``imd4`` gain
a goal on the die area of the frozen outline. Section 12.7 gives the
outline of the first full pass and why it is not yet frozen.

12.2 Channels
-------------

Wires along a channel run on the horizontal layers M4 (pitch 0.048 um,
20.8 tracks a um) and M6 (pitch 0.064 um, 15.6 tracks a um), 36.5
tracks a um together, since M2 is left to the cells. A channel is sized
from its wire count at its busiest cut, with its clock trunks, at no more
than 70 % of those tracks (25.5 a um).

The north channel holds the ring node, the register file with the
revision cells, and each lane's configuration registers (its ``FREQ``
words, ``SHIFT`` and enable bit) in a region directly above that lane, so
that the 128 frequency bits enter the lane from above and only the
shared write data and strobes and the read-back run along the channel.
Its busiest cut lies beside the register file near the middle of the die,
and carries the read-back of the two lanes on that side and the shared
wiring.

======================================================  =====
North channel wires at the busiest cut                  Count
======================================================  =====
entry read data, two lanes                              128
configuration read-back, two lanes                      64
discard counts, two lanes                               32
read request, acknowledge and event flags, two lanes    8
shared write data, entry address and strobes            52
core clock trunk, M6 tracks                             4
Total                                                   288
======================================================  =====

288 wires need 288 / 25.5 = 11.3 um, and the channel takes 11.61 um
(43 rows), core y 142.29 to 153.90.

The south channel holds the broadcast's second stage and carries the
frame, reset and scan wiring. Its busiest cut lies east of the west band,
where every lane's copy of the sample still runs.

======================================================  =====
South channel wires at the busiest cut                  Count
======================================================  =====
sample copies, four lanes of 31 bits (valid, band 2,    124
I 14, Q 14)
frame start, bin strobe and bin                         8
reset and scan enable                                   2
scan chains into and out of the lanes                   16
Total                                                   150
======================================================  =====

150 wires need 150 / 25.5 = 5.9 um, and the channel takes 6.48 um
(24 rows), core y 0 to 6.48. The row count is even, so the lane's bottom
ground rail meets a ground rail edge of the top.

12.3 Lane Outline
-----------------

The lane takes the height that the channels leave, 153.90 - 11.61 -
6.48 = 135.81 um (503 rows), and the width of its pitch less one gap,
75.60 - 5.40 = 70.20 um (1,300 sites). Its core is its die, 9,533.9 um2,
and its scan netlist starts at 5,493.4 / 9,533.9 = 57.6 %, under the
ceiling of 58 %. The outline is fixed before the lane is hardened.

12.4 Placement of the Lanes and Bands
-------------------------------------

The lanes stand at a pitch of 75.60 um, which is 14 times the 5.40 um
pitch of the M9 straps of each supply net, so one M9 grid of the top
lands on the M9 pins of every lane. The regions of the core are these.

====================  ============================  ================  ===============================================
Region                Core x                        Core y            Contents
====================  ============================  ================  ===============================================
west band             0 to 8.10                     0 to 153.90       RX and frame input registers, sequencer, core
                                                                      reset synchronizer, first bus stage, first
                                                                      broadcast stage
lane k, k = 0 to 3    8.10 + 75.60 k, 70.20 wide    6.48 to 142.29    ``g_lane[k].u_lane`` in R0, at die x
                                                                      10.80 + 75.60 k and die y 7.83
gaps                  78.30, 153.90 and 229.50,     6.48 to 142.29    bus repeaters
                      5.40 wide
east band             305.10 to 307.80              0 to 153.90       second bus stage
north channel         8.10 to 305.10                142.29 to 153.90  ring node, register file, revision cells, each
                                                                      lane's configuration registers
south channel         8.10 to 305.10                0 to 6.48         broadcast second stage, frame, reset and scan
                                                                      wiring
====================  ============================  ================  ===============================================

The transmit bus runs over the lanes from the start. Its 257 wires take
a band of 23.5 um at 70 % of the M6 tracks (257 / 10.9), which every lane
keeps free of its own M6 wiring at lane y 8 to 32, over its MAC SRAM.
The top's bus repeaters stand in the gaps and bands at that height. The
top's pins on the west and east edges use M4 and M6, and those on the
north and south edges M5 and M7, as released.

12.5 Clocks
-----------

The clock trunks are on M6 and M7 at both levels. The top's core clock
trunk runs along the north channel to each lane's clock pin, and the
lane's trunk runs down the middle of its column. The top balances its
own registers against the lanes' insertion delay, taken from the lane's
timing views, so that the broadcast, configuration and readout paths
across the boundary see only a small skew. The lane's timing views are
written with ``scan_en`` free, so that one view per corner holds the
arcs of both modes and the top times the paths into the lanes'
``scan_in`` pins in ``shift``.

12.6 Power Grid and IR Drop
---------------------------

Signals use M1 to M7 at both levels. The lane's grid follows the
released recipe (Fellhorn-IMD Intermodulation Detector Bank: Integration
Notes, section 7), with straps on M8 and M9 and via stacks down to the
rails and the SRAMs' supply pins, and its M9 straps are its supply pins.
The top's M9 straps run across the whole die at the same pitch, over the
lanes' M9 pins, and its M8 straps run in the channels, bands and gaps.

The static IR drop limit of 2 % per rail, with every SRAM at 3 mW, is
shared between the levels, because their drops add. The shares are
these.

=====================================  ============  ===============================================
Drop                                   Limit         Where it is judged
=====================================  ============  ===============================================
lane, fed at its supply pins           1.2 %         at every cell of the lane
top, at its own cells and lane pins    0.8 %         at every cell of the top and every lane pin
top's grid as designed                 about 0.6 %   at the top's own cells, on the workload
sum at a lane cell                     2.0 %         the top's drop at the lane's pins plus the
                                                     lane's own drop
=====================================  ============  ===============================================

The lanes draw their current through the top's straps directly above
them, so the top's drop at a lane pin is small, and its worst point lies
among its own cells. The released grid had its worst drop at a repair
buffer in the bus repeater band (0.98 % in release 1.1, 0.90 % in release
1.2), over the top's share. The top's grid in its channels, bands and
gaps is therefore designed for about 0.6 % at its own cells, with denser
stacks where the bus repeaters and the sequencer stand, and judged on
the workload at the first placed top. A script of the project adds the
top's drop at each lane's pins to that lane's own drop and fails where
the sum exceeds 2 %.

12.7 Outline of the First Full Pass
-----------------------------------

The lane synthesized with its derived port budgets (run 25) is 7 % larger
in area than the probe of section 12.1, 22,266 cells and 5,285.5 um2
with its SRAMs, so the first outline starts at 59.36 %. A trial at the
probe's budgets gave 22,729 cells at the same area, so the budgets are
not the cause. On the first core the top's east band held one flop of
the second bus stage a row and the west band was full, and the router
reached the lanes' M7 pins at one lane only, because 75.60 um is no
multiple of the M7 track pitch (0.064 um). The first full pass (run 28)
therefore keeps the lane outline of section 12.3 and places it in a
larger core, as the table gives.

=======================  ==================  ===================================================
Quantity                 First full pass     Note
=======================  ==================  ===================================================
die                      318.60 x 159.30     2:1, margins of 2.70 in x and 1.35 in y
core                     313.20 x 156.60     5,800 sites x 580 rows
west band                core x 0 to 10.80
lanes                    core x about 10.80  each moved by a few sites onto the M5 and M7
                         + 75.60 k           tracks, the M9 straps joined in the halo strips
east band                5.40 um wide
north channel            14.31 um            core y 142.29 to 156.60
south channel            6.48 um             core y 0 to 6.48
lane outline             70.20 x 135.81      59.36 % starting utilization
whole block              50.88 % on the      own check of the first core; about 49 % on this one
                         first core
=======================  ==================  ===================================================

A trial of a second lane outline (run 29), 70.20 x 138.51 um with every
pin on M5 and the bus band at lane y 8 to 40 um, started at 58.20 % and
gave 283 straight M6 tracks across the band. With the north channel back
at the 11.61 um of section 12.2 the top's global route overflowed by
6,674 tracks there, evenly along the channel, while 14.31 um had left 8.
The wire count of section 12.2 is therefore short of the channel's real
demand, and the outline is derived again from the measured demand before
the lane is hardened a second time. The outline is not frozen.

13 Four-Lane Test, Power and Sign-Off
=====================================

13.1 Scan
---------

Each of the top's eight chains runs through the top's own flops and then
through one lane chain, chains 2k and 2k+1 through lane k, with a lockup
latch where a chain passes from one clock tree to another. At the first
synthesis four lanes had 21,563 flops (run 01), 4,541 of them in each
lane, so a chain holds about 425 of the top's flops and about 2,270 of
its lane's, about 2,700 in all, with the spare flops of section 13.2 on
top. The rules of section 7 apply at each level.

13.2 Spares
-----------

The spares follow section 9 as built: the cluster mix of section 9.1,
the connections of section 9.3 with the enable and test enable of every
spare gate on ``scan_en``, a spare tap beside the register tap, and the
spare pairs at the chain ends. Each lane has its own grid of clusters,
and the top has one in its channels, bands and gaps. At both levels the
reach of every function is at most 25 um from every placed cell, the
register file's neighbourhood included. A lane is placed four times, so
a metal change inside a lane changes all four alike.

13.3 Verification
-----------------

The derivative's testbench is the released testbench with release 1.3's
patch and a patch of its own, applied to a copy. It takes the lane count,
the ``LANE_EN`` and ``STATUS`` masks, the use of 0x001C, ``REVISION`` and
its case folder from the package. Its cases come from the case generator
with the lane count as an argument, into a folder of their own, and its
gate duty bounds are its own. Lane 3 is exercised like the others. The
workload's ``FIGURE band_msps`` is the lowest of the sixteen lane and
band rates, and a case reads a whole readout of all four lanes in frames
of the minimum length of 165 us (Fellhorn-IMD Intermodulation Detector
Bank: Interface, section 9.5). The lane block
is tested where it stands, by the top's testbench, and mutants and
coverage run on it.

The project's own checks run on the derivative at both levels: starting
utilization, Vt mix, clock transition at every tree pin, clock wire by
layer, skew and insertion delay, the scan shift simulation, the
four-state reset simulation and the spare check. The flat timing of the
two levels runs from their netlists and parasitics, in both modes.

The derivative's comparison with release 1.3's RTL accepts only the
specified differences, by constraint rather than by dropping compare
points: the low byte of ``ID``, ``REVISION``, and every register, flag,
enable and entry window of lane 3. Lanes 0 to 2 must give release 1.3's
answers with lane 3 enabled and disabled.

13.4 Power
----------

The derivative keeps the clock gating of section 8. The logic power of
the whole block (both levels, SRAMs apart) at TT on the workload must be
at most 58.6 mW, release 1.1's 44 mW for three lanes scaled by 4/3. The
SRAMs' figure rests on the abstract view and is an estimate.

13.5 Limits and Sign-Off
------------------------

The planned sizes come from run 01. Three lanes counted 74,981 cells and
four 98,151, so each lane with its registers, broadcast copies and
readout slice adds 23,170 cells and the rest is 5,471. About 700 of each
lane's share stand in the top, which gives about 22,500 cells for the
lane block and about 8,300 for the top. The cell setting of each level is
twice its planned size, and the size check allows 1.5 times the setting.
The locked limits differ from those of ``imd`` as follows.

==============  =========  ======  ==============================================
Level           Cells      IR      Other limits
==============  =========  ======  ==============================================
``imd4``        16,600     0.8 %   those of ``imd``, with the die area at RTL
                                   freeze
``imd4_lane``   45,000     1.2 %   ``core_clk`` in ``func`` and ``scan_clk`` in
                                   ``shift``, the transition limits, the
                                   routing and supply layers of ``imd`` (M7 and
                                   M9)
==============  =========  ======  ==============================================

Release 2.0 is signed off by whole ``--release`` runs of
``signoff/imd4_lane.toml`` and then ``signoff/imd4.toml``, with the flat
timing and the IR sum passing and the three-lane releases still
rebuilding to their checksums.

13.6 The Three-Lane Releases
----------------------------

The three-lane level ``imd`` stays as released, so that a metal change on
release 1.2, 1.3, 1.4 or 1.5 stays possible. At every later commit each
rebuilds to its recorded final DEF checksum (SHA-256).

=============  ================================================================
Release        Final DEF, SHA-256
=============  ================================================================
1.2            fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648
1.3            7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff
1.4            d124efe261b030f78aaee9017d95c47a69b20f472b4dfd2259fcff8a864490b1
1.5            1542bfe3495886458829f8ec3320c0955b6438f24b882eccc346e44dbcf1994b
=============  ================================================================

The synthesized names of release 1.2's netlist change with almost any
edit of its sources, and a changed name changes its DEF and stops release
1.3's checksum guard. The three-lane RTL, testbench, cases, duty bounds,
constraints, synthesis script, layout scripts and settings therefore stay
byte for byte as released, and a stage that the derivative needs changed
gets a file of its own. The one exception is release 1.3's change guard,
which names the release of its start layout and lets a net of an earlier
change gain pins for release 1.4; it leaves release 1.3's change as it
was, and the list takes it at the commit that changed it. ``make check`` runs the three-lane testbenches
and compares the SHA-256 of every file that the three-lane builds read
with a committed list taken at release 1.3's commit, 840f6a6, and fails
on any difference.

14 Release 1.4 Metal-Only Change
================================

Release 1.4 is the second change made on release 1.2's base layers, and
it starts from release 1.3's layout. A lane that is disabled at a frame
start drops the output still inside its detector, and ``REVISION`` reads
2, as Fellhorn-IMD Intermodulation Detector Bank: Interface, sections 4.4
and 6 give. Every other register, port and timing stays as in release
1.3. The layout keeps release 1.3's cells, places, pins, grid, clock tree
and every layer from V5 up, as section 10.1 gives for release 1.3, and
changes the wiring of its own nets on M1 to M5 and V1 to V4.

14.1 Lane Drop
--------------

The lane masks the MAC output at the detector's input while it is
disabled (section 3.8). The detector then carries an accepted output
through its input, rounding, scaling and power registers to its pending
flag, which starts the update once the update sequence is free, about
five cycles later. In releases 1.2 and 1.3 nothing on that way looks at
the lane's enable. An output that passes the mask in the cycles up to the
one in which the lane samples a disabling ``LANE_EN`` therefore starts its
update after the bank swap, in the new frame of a lane that is off from
that frame on. Before the first frame start the same output is counted in
``DISCARD_COUNT``.

Release 1.4 clears the pending flag in every cycle in which the lane's
next enable (``lane_on_next``, the value that the lane's ``lane_on``
register loads) is low. That value is the new enable in the cycle in
which the lane samples ``LANE_EN`` at a frame start, so no update starts
from the next cycle on, and before the first frame start it follows
``LANE_EN`` one cycle after the write. An update that starts in the swap
cycle or before is kept, as section 6 of the interface gives. The pending
flag's input takes one more AND term in each lane. The data registers
behind it, the update sequence and the discard counter stay as they are,
because each of them follows the flag.

The valids ahead of the flag keep their outputs in release 1.4. The
lane's next enable is low from the sampling cycle t+3 until a later frame
start samples the lane's bit as 1, in t+7 at the earliest, and an output
that passes the mask in t+3 reaches the flag in t+7. Where the frame
start in t+4 enables the lane again, that output therefore starts its
update in t+8, in the new frame. Release 1.5 clears those valids as well
(section 15).

14.2 Mapping onto Spares
------------------------

The patched RTL is synthesized by the released script as the reference,
and the difference is mapped by hand onto eight spares, written as
``eco/r14/spare_connections.txt``. Each lane's pending flag takes its
released next state and the lane's next enable at the data input of its
``lane_on`` register through a NAND2 and an inverter of the cluster
nearest the flag. The lanes' ``lane_on`` registers stand next to the
frame timer stage, 12 um from lane 0's flag and about 70 um from those of
lanes 1 and 2, so those two nets run 84 and 86 um with their own
``AO33x2`` drivers. ``REVISION`` bit 0 goes back to release 1.2's read
data through the tie-high of its cluster, and bit 1 takes release 1.3's
read term of 0x0020 through an ``AOI22`` used as a NAND2, with the
inverter that fed it left open, as release 1.3 did for bits 0 and 24.

==================  =======================================================  =====
Cluster             Function                                                 Cells
==================  =======================================================  =====
``spare_r4_c02``    lane 0's pending flag                                    2
``spare_r4_c04``    lane 1's pending flag                                    2
``spare_r3_c11``    lane 2's pending flag                                    2
``spare_r5_c05``    ``REVISION`` bits 0 and 1                                2
==================  =======================================================  =====

The change moves 25 pins and routes 21 nets again, one of them release
1.3's ``eco_revision_answer_n``. With release 1.3's 27 the two changes
use 35 of the 1,491 spares.

14.3 Measured Timing of the Change
----------------------------------

The change's layout was timed by the flow's timer with its extracted
parasitics, at SS with the grade for setup and at FF for hold (``make
change-r14-paths``, run 30). The table gives the patch's own endpoints
beside the same pins on release 1.3's layout.

=============================  ========================  =====================  ========================  =====================
Endpoint                       Setup, SS (ps)            Hold, FF (ps)          Release 1.3, setup        Release 1.3, hold
=============================  ========================  =====================  ========================  =====================
pending flag, lanes 0 / 1 / 2  +254.2 / +282.1 / +275.2  +50.8 / +46.2 / +62.6  +406.4 / +410.0 / +323.1  +41.2 / +27.6 / +43.6
``lane_on``, lanes 0 / 1 / 2   +300.5 / +307.5 / +413.5  +32.0 / +45.4 / +43.1  +315.0 / +349.9 / +451.2  +27.2 / +29.8 / +32.7
``rdata_hold[0]``              +90.3                     +50.2                  +90.4                     +50.0
``rdata_hold[1]``              +74.6                     +55.6                  +145.8                    +34.9
=============================  ========================  =====================  ========================  =====================

The worst setup paths into the pending flags start at the core reset
synchronizer, whose term reaches the new gate through the lanes' next
enable, and lose 48 to 152 ps of their margin to the new gate pair and
its nets. ``rdata_hold[1]`` loses 71 ps to the new gate and its
18 um net, and keeps +74.6 ps. The block's worst setup and hold are those
of release 1.3, and the sign-off figures of the change are those of its
run record.

14.4 Sources and Checks
-----------------------

Release 1.4's RTL and testbench are release 1.3's patched copies with the
patches of ``eco/r14/`` applied after them, in ``build/imd_r14/src``. Its
sign-off configuration is ``signoff/imd_r14.toml``, with release 1.2's
limits and a frozen table against release 1.3's final DEF. Its own checks
are those of release 1.3, on release 1.4's layout and against release
1.3's where they compare two layouts, and a register comparison with
release 1.2 (``make formal-compare-r14``). That comparison keeps release
1.3's assumptions and adds that no lane's next enable is ever low. No
lockstep comparison is among release 1.4's checks. Run on release 1.4's
RTL, release 1.3's lockstep comparison with release 1.2 failed in 3 of
its 15 runs on ring read data after lanes were disabled, among them the
count of 1 (0x0040_0000) in a disabled lane's first frame that release
1.4 removes (run 30), and it has no mask for those reads.

15 Release 1.5 Metal-Only Change
================================

Release 1.5 is the third change made on release 1.2's base layers, and it
starts from release 1.4's layout. A lane that is disabled at a frame start
drops every output still inside its detector whatever a later frame start
does, and ``REVISION`` reads 3, as Fellhorn-IMD Intermodulation Detector
Bank: Interface, sections 4.4 and 6 give. Every other register, port and
timing stays as in release 1.4. The layout keeps release 1.4's cells,
places, pins, grid, clock tree and every layer from V5 up, and changes the
wiring of its own nets on M1 to M5 and V1 to V4.

15.1 Lane Drop
--------------

Release 1.5 clears the valids of the detector's input, rounding, scaling
and power registers in every cycle in which the lane's next enable is
low, as release 1.4 clears its pending flag. The next enable is low from
the cycle t+3 in which the lane samples a disabling ``LANE_EN`` until a
later frame start samples the bit as 1, which takes at least four cycles,
so every output that is inside the detector in t+3, or passes the mask
in t+3, is cleared before it reaches the flag. An update that starts in
t+3 or earlier is kept, and none starts from t+4. Before the first frame
start the next enable follows ``LANE_EN`` one cycle after the write, as
in release 1.4, so an output whose update would start in that cycle is
still counted in ``DISCARD_COUNT`` and every later one is dropped. Each
of the four valids' inputs takes one more AND term in each lane, and the
data registers beside them stay as they are.

15.2 Mapping onto Spares
------------------------

The patched RTL is synthesized by the released script as the reference,
and the difference is mapped by hand onto 16 spares, written as
``eco/r15/spare_connections.txt``. Each lane's inverter makes the
complement of its next enable with the core reset, the net at the data
input of its ``lane_on`` register. The rounding, scaling and power valids
of lanes 0 and 1 take the reset through NOR2s whose reset nets run on M6,
which the change must not touch, so a spare NOR2 of the previous valid's
output and that complement replaces each of them, and the released NOR2
is left open. Their input valids take an inverter and a NOR2 after the
released next state. In lane 2 the reset complement reaches all four
next states on one net that runs on M1 to M5 only, so those four pins
move to the new complement. Lanes 1 and 2 stand about 70 um from their
``lane_on`` registers, and a spare buffer beside their valids repeats the
next enable there for the inverters and for release 1.4's pending-flag
NAND2. ``REVISION`` bit 0 goes back to release 1.3's NAND2 of the
``REVISION`` answer, and the tie-high that release 1.4 put on it is left
open.

==================  =======================================================  =====
Cluster             Function                                                 Cells
==================  =======================================================  =====
``spare_r3_c03``    lane 0's complement, its rounding, scaling and power     4
                    valids
``spare_r2_c03``    lane 0's input valid                                     2
``spare_r3_c08``    lane 1's next enable and complement, its rounding,       5
                    scaling and power valids
``spare_r2_c10``    lane 1's input valid and its own complement              3
``spare_r3_c09``    lane 2's next enable and complement                      2
==================  =======================================================  =====

The change moves 62 pins and routes 41 nets again, of which 7 lost every
pin and are removed. With the 35 of releases 1.3 and 1.4, less the freed
tie-high, the three changes use 50 of the 1,491 spares.

15.3 Measured Timing of the Change
----------------------------------

The change's layout was timed by the flow's timer with its extracted
parasitics, at SS with the grade for setup and at FF for hold (``make
change-r15-paths``, run 32; the release run's own checks gave the same
worst figures, run 33). The table gives the patch's own endpoints
beside the same pins on release 1.4's layout.

===============================  ========================  =====================  ========================  =====================
Endpoint                         Setup, SS (ps)            Hold, FF (ps)          Release 1.4, setup        Release 1.4, hold
===============================  ========================  =====================  ========================  =====================
input valid, lanes 0 / 1 / 2     +177.6 / +217.8 / +252.7  +42.3 / +43.0 / +21.3  +464.2 / +264.1 / +358.8  +19.7 / +24.2 / +21.2
rounding valid, lanes 0 / 1 / 2  +186.0 / +193.4 / +306.8  +32.1 / +31.4 / +26.8  +439.3 / +434.9 / +419.9  +20.5 / +22.1 / +26.6
scaling valid, lanes 0 / 1 / 2   +184.1 / +221.5 / +306.0  +41.1 / +30.7 / +27.4  +439.2 / +458.2 / +418.8  +27.8 / +22.8 / +27.2
power valid, lanes 0 / 1 / 2     +182.6 / +214.5 / +302.6  +40.9 / +35.8 / +23.9  +436.1 / +460.1 / +414.7  +28.7 / +29.5 / +23.8
``lane_on``, lanes 0 / 1 / 2     +276.4 / +313.3 / +429.0  +38.9 / +43.7 / +39.9  +300.5 / +307.5 / +413.5  +32.0 / +45.4 / +43.1
``rdata_hold[0]``                +90.4                     +50.2                  +90.3                     +50.2
===============================  ========================  =====================  ========================  =====================

The worst setup paths into the valids start at the core reset
synchronizer, whose term reaches the new gates through the lanes' next
enable, and lose 46 to 287 ps of their margin to the inverters, NOR2s and
buffers and their nets, and every one keeps at least +177 ps. The block's
worst setup and hold are those of release 1.4, and the sign-off figures of
the change are those of its run record.

15.4 Sources and Checks
-----------------------

Release 1.5's RTL and testbench are release 1.4's patched copies with the
patches of ``eco/r15/`` applied after them, in ``build/imd_r15/src``. Its
sign-off configuration is ``signoff/imd_r15.toml``, with release 1.2's
limits and a frozen table against release 1.4's final DEF. Its own checks
are those of release 1.4, on release 1.5's layout and against release
1.4's where they compare two layouts, and the register comparison with
release 1.2 (``make formal-compare-r15``), with release 1.4's
assumptions. Like release 1.4, release 1.5 has no lockstep comparison.

Release 2.0's lanes take release 1.5's copies of ``imd_lane`` and
``imd_detector``.
