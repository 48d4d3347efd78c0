=====================================================
Fellhorn-IMD Intermodulation Detector Bank: Interface
=====================================================

1 Design at the Ports
=====================

The block ``imd_top`` is seen through six interfaces: the core clock and
reset, the RX samples, the frame timer, the transmit bus, the register ring
and scan. The RX samples and the frame timer are synchronous to
``core_clk``, the transmit bus to ``bus_clk`` and the register ring to
``ring_clk``, and the three clocks are asynchronous to one another in
functional mode. Configuration and results pass only through the register
ring. The transmit bus crosses the block and touches nothing else.

Every port belongs to one interface, which fixes its clock, its budget and
its edge. A budget is the external input or output delay, counted from the
mean clock arrival at the block's registers. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF. The block has 745
signal pins. The tables below are written for ``NUM_LANES`` = 3.

This document covers releases 1.2 to 1.5. Release 1.3 is a metal-only
change of release 1.2 and adds two things to the register file: the
access error flag ``STATUS[24]`` and the ``REVISION`` register at 0x0020.
Release 1.4 is a metal-only change of release 1.3: a lane disabled at a
frame start drops the output still inside its detector (section 6,
``LANE_EN`` change), and ``REVISION`` reads 2. Release 1.5 is a
metal-only change of release 1.4: that drop holds whatever a later frame
start does, and ``REVISION`` reads 3. Entries marked release 1.3 hold for
releases 1.4 and 1.5 too and are absent from release 1.2. Section 4.4
gives what software sees in each release. Everything else in this
document holds for all four.

2 Ports
=======

2.1 Core Clock and Reset
------------------------

The core clock and reset enter on the west edge.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``core_clk``              1      in   itself      none           west   core clock, 909 ps
``core_rst_n``            1      in   none        asynchronous   west   core reset, active low, asserted asynchronously
========================  =====  ===  ==========  =============  =====  ==============================================

2.2 RX Samples
--------------

The RX front end delivers four bands of complex 14-bit samples in two's
complement, each with a valid bit.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``rx_valid[3:0]``         4      in   core_clk    input 409 ps   west   bit b is the valid of band b
``rx_i[55:0]``            56     in   core_clk    input 409 ps   west   in-phase samples of the four bands
``rx_q[55:0]``            56     in   core_clk    input 409 ps   west   quadrature samples of the four bands
========================  =====  ===  ==========  =============  =====  ==============================================

Band b occupies bits 14b+13 to 14b of ``rx_i`` and ``rx_q``, with its most
significant bit at 14b+13, as the table shows.

======  ==============  ============================
Band    ``rx_valid``    ``rx_i`` and ``rx_q`` bits
======  ==============  ============================
0       bit 0           13 to 0
1       bit 1           27 to 14
2       bit 2           41 to 28
3       bit 3           55 to 42
======  ==============  ============================

A band sample is taken in every core cycle in which its valid bit is high,
and the data bits of a band whose valid bit is low are ignored. A sample at
the ports in core cycle t is registered at the west edge and pushed into
its band's FIFO at the end of cycle t+1, and the sequencer can issue it
from cycle t+2.

2.3 Frame Timer
---------------

The frame timer marks the start of each bin.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``frm_strobe``            1      in   core_clk    input 364 ps   west   high for one cycle at the start of each bin
``frm_bin[5:0]``          6      in   core_clk    input 364 ps   west   the new bin, read only while ``frm_strobe`` is high
========================  =====  ===  ==========  =============  =====  ==============================================

A strobe with ``frm_bin`` = 0 starts a frame. The detectors take
``frm_bin`` as given, so bins need not follow in order, but only bin 0
swaps the banks.

2.4 Transmit Bus
----------------

The transmit bus enters on the west edge and leaves on the east edge on its
own clock.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``bus_clk``               1      in   itself      none           west   bus clock, 983.04 MHz (1017.25 ps)
``txb_in_data[255:0]``    256    in   bus_clk     input 509 ps   west   transmit samples from the TX block
``txb_in_valid``          1      in   bus_clk     input 509 ps   west   valid of ``txb_in_data``
``txb_out_data[255:0]``   256    out  bus_clk     output 509 ps  east   ``txb_in_data`` two ``bus_clk`` cycles later
``txb_out_valid``         1      out  bus_clk     output 509 ps  east   ``txb_in_valid`` two ``bus_clk`` cycles later
========================  =====  ===  ==========  =============  =====  ==============================================

A value at ``txb_in_*`` in bus cycle t appears at ``txb_out_*`` in bus
cycle t+2. The two stages have no reset and no logic between them.

2.5 Register Ring
-----------------

The register ring node is an APB3 completer on ``ring_clk`` and sits on
the north edge.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``ring_clk``              1      in   itself      none           north  ring clock, 100 MHz
``ring_rst_n``            1      in   none        asynchronous   north  ring reset, active low, asserted asynchronously
``ring_psel``             1      in   ring_clk    input 4.0 ns   north  select
``ring_penable``          1      in   ring_clk    input 4.0 ns   north  access phase
``ring_pwrite``           1      in   ring_clk    input 4.0 ns   north  1 for a write
``ring_paddr[15:0]``      16     in   ring_clk    input 4.0 ns   north  byte address
``ring_pwdata[31:0]``     32     in   ring_clk    input 4.0 ns   north  write data
``ring_prdata[31:0]``     32     out  ring_clk    output 4.0 ns  north  read data, valid while ``ring_pready`` is high
``ring_pready``           1      out  ring_clk    output 4.0 ns  north  ends the transfer, high for one cycle
``ring_pslverr``          1      out  ring_clk    output 4.0 ns  north  error, valid while ``ring_pready`` is high
========================  =====  ===  ==========  =============  =====  ==============================================

2.6 Scan
--------

The scan ports sit on the south edge and are timed only in scan shift
mode.

========================  =====  ===  ==========  =============  =====  ==============================================
Port                      Width  Dir  Clock       Budget         Edge   Meaning
========================  =====  ===  ==========  =============  =====  ==============================================
``scan_mode``             1      in   scan_clk    input 4.0 ns   south  test mode, bypasses both reset synchronizers
``scan_en``               1      in   scan_clk    input 4.0 ns   south  shift enable, also opens every lane clock gate
``scan_in[7:0]``          8      in   scan_clk    input 4.0 ns   south  bit k is the serial input of chain k
``scan_out[7:0]``         8      out  scan_clk    output 4.0 ns  south  bit k is the serial output of chain k
========================  =====  ===  ==========  =============  =====  ==============================================

The two modes set the scan controls as follows.

=========  =============  ===========  =====================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  =====================================================
``func``   0              0            ``core_clk``, ``bus_clk`` and ``ring_clk`` at their
                                       own periods, asynchronous to one another
``shift``  1              1            all three clock ports at 100 MHz from one source,
                                       timed as one clock ``scan_clk``
=========  =============  ===========  =====================================================

Each ``scan_out`` is the last register of its chain gated with
``scan_mode``, so it is low in ``func``. The scan flop of ASAP7 has only an
inverted output, so each flop of a chain inverts the value that it passes
on. In ``func`` ``scan_out`` has no timed path, and ``scan_in``, which
carries no data while ``scan_en`` is low, is bounded to 909 ps from the
port to the first flop like an asynchronous input. The tester's budget
applies in ``shift`` alone.

3 Register Ring Protocol
========================

3.1 Transfers
-------------

Every transfer is a full 32-bit word at a byte address. A transfer has a
setup phase of one ``ring_clk`` cycle (``ring_psel`` high,
``ring_penable`` low) and then an access phase (both high) that lasts
until ``ring_pready`` is sampled high. The master must hold
``ring_psel``, ``ring_penable``, ``ring_pwrite``, ``ring_paddr`` and
``ring_pwdata`` steady from the setup phase to that edge, as APB3 requires.
The node captures the access at the first edge of the access phase, so a
change after that edge is not seen.

``ring_pready``, ``ring_pslverr`` and ``ring_prdata`` are registered
outputs. ``ring_pready`` is high for exactly one cycle, which ends the
transfer, and ``ring_pslverr`` and ``ring_prdata`` are valid in that cycle
only. At all other times ``ring_pready`` and ``ring_pslverr`` are low and
``ring_prdata`` is zero. A write completes with ``ring_prdata`` zero, and
so does every error.

3.2 Request and Acknowledge
---------------------------

The ring node hands each access to the register file in the core domain
through a four-phase handshake of two levels, the request and the
acknowledge. Each level passes a two-flop synchronizer on the receiving
side. The steps are these:

1. At the first edge of the access phase the ring node captures
   ``ring_pwrite``, ``ring_paddr`` and ``ring_pwdata`` into registers
   without reset and raises the request. It starts an access only while
   its synchronized acknowledge is low.
2. Two ``core_clk`` edges later the register file sees the request. It
   takes the access if it has seen the request low since its last access
   or its reset and no detector read is in flight. It copies the access in
   the next cycle and decodes it.
3. The register file performs the access, loads its read-data and error
   hold registers and raises the acknowledge. A register access takes one
   cycle for this, and an ``ENTRY_LO`` read waits for the lane's detector
   (section 4.3). In releases 1.3 to 1.5 an access that ends with an
   error also sets ``STATUS[24]`` at that edge (section 3.4).
4. Two ``ring_clk`` edges after the acknowledge rises, the ring node loads
   ``ring_prdata`` and ``ring_pslverr`` from the hold registers, raises
   ``ring_pready`` for one cycle and drops the request.
5. The register file drops the acknowledge when it sees the request low.

The captured access is stable while the request is high, and the hold
registers are stable while the acknowledge is high, so neither needs a
synchronizer. The hold registers have no reset, so a core reset never
changes data that the ring node is sampling.

3.3 Access Time
---------------

The table gives the wait states of each kind of access, that is the edges
of the access phase at which ``ring_pready`` is still low, and the length
of the transfer from the start of the setup phase to the edge that samples
``ring_pready`` high. The figures were measured in a simulation of the RTL
at the functional clock periods, over every phase of the two clocks.

====================================================  ============  ====================
Access                                                Wait states   Transfer
====================================================  ============  ====================
register read or write, ``ENTRY_HI``, decoded error   4             6 cycles (60 ns)
``ENTRY_LO``                                          4 or 5        6 or 7 cycles
any access while the core is in reset                 1             3 cycles (30 ns)
====================================================  ============  ====================

In the core domain a register access is answered 2.7 to 3.6 ns after the
request rises, and an ``ENTRY_LO`` read within 9.1 ns, or up to 3 core
cycles later when a detector update holds the bank (section 6). An answer
that reaches the ring node after its next ``ring_clk`` edge adds the fifth
wait state. The measurement did not meet that case, and the figure follows
from the length of the wait. A master may start the next setup phase in
the cycle after ``ring_pready``, and that transfer has no added wait
states, so back-to-back transfers take 60 ns each.

3.4 Error Responses
-------------------

An access that fails completes with ``ring_pslverr`` high and
``ring_prdata`` zero, for the causes below.

==============================  ================================  ===========  ==============================
Cause                           Effect of a write                 Wait states  ``STATUS[24]``, release 1.3
==============================  ================================  ===========  ==============================
address maps to no register     none                              4            set
``ring_paddr[1:0]`` not zero    none                              4            set
write to a read-only register   none                              4            set
core in reset                   none, but see below               1            not set
==============================  ================================  ===========  ==============================

The first three causes are decoded by the register file, and in release
1.3 it records each of them in ``STATUS[24]``. The flag is set at the core
clock edge at which the register file loads its error hold register and
raises the acknowledge (section 3.2, step 3). The ring node raises
``ring_pready`` with ``ring_pslverr`` two to three ``ring_clk`` cycles
later, so the flag is always set before the master sees the error. The
core takes the next access only after the ring node has dropped the
request and seen the acknowledge low. Every transfer that the master
starts after the erroring one therefore sees the flag, the first
``STATUS`` read included, unless a write of 1 to the bit or a core reset
came between. The last cause is the ring node's own answer while the core
is in reset, and it is not recorded.

The ring node learns of a core reset from a flag that ``core_rst_n`` sets
asynchronously and that then passes two more ``ring_clk`` stages. The flag
reaches the node's logic at the second ``ring_clk`` edge after
``core_rst_n`` falls. From the third edge on, every pending or new access
ends with ``ring_pslverr`` in the next cycle, because the flag has priority
over the acknowledge. The flag is released at the fourth ``ring_clk`` edge
after ``core_rst_n`` rises. An access whose access phase begins at one of
those four edges ends with ``ring_pslverr``, and accesses from the fifth
edge on are served (one edge later if the release meets a ``ring_clk``
edge). Such an access reaches the register file in one case only. Where
``core_rst_n`` was low for less than two ``ring_clk`` cycles, the access
phase that begins at the second edge after the fall begins after the
release, and the node raises the request before its flag acts. Where the
register file is then out of reset and has seen the request low, it takes
the access and performs it after the reset, although the node answers it
with ``ring_pslverr``. A request raised within about one core cycle of the
release is not taken.

4 Register Map
==============

4.1 Map
-------

The registers are listed below, with lane l from 0 to 2, band b from 0 to
3 and entry e from 0 to 255. Every register is one 32-bit word. Bits not
listed read as zero and are ignored on a write. The reset values are those
after a core reset.

=========================  ====================  ======  ==============  ===================================================
Address                    Name                  Access  Reset           Fields
=========================  ====================  ======  ==============  ===================================================
0x0000                     ``ID``                RO      0x494D_4403     [31:0] identification, low byte ``NUM_LANES``
0x0004                     ``LANE_EN``           RW      0               [2:0] enable of lane l in bit l
0x0008                     ``FRAME_COUNT``       RO      0               [15:0] frame starts since the core reset, wraps
0x000C                     ``STATUS``            W1C     0               [3:0] FIFO overflow of band b in bit b,
                                                                         [10:8] saturation of lane l in bit 8+l,
                                                                         [18:16] queue overflow of lane l in bit 16+l,
                                                                         [24] access error (release 1.3)
0x0010 + 4l                ``DISCARD_COUNT[l]``  RO      0               [15:0] updates discarded before the first frame
                                                                         start, saturating at 65535
0x0020                     ``REVISION``          RO      0x0000_0001     [7:0] metal revision (release 1.3), 2 in 1.4, 3 in 1.5
0x0100 + 0x40l             ``SHIFT[l]``          RW      0               [3:0] right shift of the coherent sums
0x0110 + 0x40l + 4b        ``FREQ[l][b]``        RW      0               [31:0] NCO frequency word of lane l, band b
0x1000 (l+1) + 8e          ``ENTRY_LO[l][e]``    RO      0               [31:0] entry bits 31 to 0, captures bits 63 to 32
0x1000 (l+1) + 8e + 4      ``ENTRY_HI[l][e]``    RO      0               [31:0] the captured high word
=========================  ====================  ======  ==============  ===================================================

Every other address is unmapped and answers with ``ring_pslverr``. That
includes the unused words between the registers above, 0x001C (which holds
``DISCARD_COUNT[3]`` in a four-lane build), 0x1800 to 0x1FFF of each
lane's entry window and every address from 0x4000 up. Entry e is
band x 64 + bin. In release 1.2 0x0020 is unmapped as well, and
``STATUS[24]`` reads as zero and ignores a write.

4.2 Fields
----------

``ID`` holds the ASCII code of "IMD" in its upper three bytes and
``NUM_LANES`` in its low byte. ``LANE_EN`` and ``SHIFT`` read back as
written. The detector uses a ``SHIFT`` value of 9 to 15 as 8.

``FREQ[l][b]`` advances the phase of band b in lane l by FREQ / 2^32 of a
turn per band sample, and the mixer multiplies by the conjugate NCO output.
A tone at FREQ x 122.88 MHz / 2^32 is therefore moved to zero frequency.

A ``STATUS`` bit is set by its event and cleared by writing 1 to it.
Writing 0 leaves a bit as it is. A FIFO overflow is a band sample that met
a full FIFO, a saturation is an update whose I or Q sum saturated or that
was dropped at a count of 1023, and a queue overflow is a CIC output that
met a full MAC queue. ``DISCARD_COUNT[l]`` counts the updates of lane l
that arrived before the first frame start after the core reset, while the
lane was enabled.

In release 1.3 ``STATUS[24]`` is set by every access that the register
file answers with an error (section 3.4). Such an access has an unmapped
or unaligned address, or writes to a read-only register, in the detector
entry windows as well as elsewhere. Like the other flags it is cleared by writing 1 to
it and by a core reset. A write of 1 to bit 24 together with other bits
clears each of them, and a write of 0 leaves the flag as it is.

``REVISION`` gives the metal revision of the layout in bits 7 to 0, which
is 1 in release 1.3, 2 in release 1.4 and 3 in release 1.5. Bits 31 to
8 read as zero. A
write to ``REVISION`` answers with ``ring_pslverr`` and sets
``STATUS[24]``, as any write to a read-only register does. 0x0021 to 0x0023 are unaligned and answer with
an error.

4.3 Detector Entries
--------------------

Each entry is read as two words. A read of ``ENTRY_LO[l][e]`` returns bits
31 to 0 of entry e from the readable bank of lane l and, in the same
access, captures bits 63 to 32 into one register that all lanes share. A
read at any ``ENTRY_HI`` address returns that register, whatever lane and
entry the address names. A reader therefore reads ``ENTRY_LO`` and then
``ENTRY_HI`` of the same entry, and the two words belong to one entry even
if a frame start falls between them. ``ENTRY_HI`` reads zero after a core
reset until the first ``ENTRY_LO`` read completes.

The entry fields fall into the two words as follows.

==============  ==========  ==========================================
Word            Bits        Field (entry bits)
==============  ==========  ==========================================
``ENTRY_HI``    31 to 22    count (63 to 54)
``ENTRY_HI``    21 to 4     log sum (53 to 36)
``ENTRY_HI``    3 to 0      I sum, bits 17 to 14 (35 to 32)
``ENTRY_LO``    31 to 18    I sum, bits 13 to 0 (31 to 18)
``ENTRY_LO``    17 to 0     Q sum (17 to 0)
==============  ==========  ==========================================

An entry whose valid bit is clear reads as zero in both words. That holds
for every entry not updated in the frame that ended at the last frame
start, and for every entry until the second frame start after a core
reset, because updates before the first frame start are discarded. The data
and its valid bit are taken in the core cycle in which the detector issues
its SRAM read.

A readout of a bank is checked with the frame counter:

1. Read ``FRAME_COUNT``.
2. Read ``ENTRY_LO`` and then ``ENTRY_HI`` of every entry wanted.
3. Read ``FRAME_COUNT`` again. If it is unchanged and no read ended with
   ``ring_pslverr``, every entry came from the same frame. Otherwise a
   frame start or a core reset fell within the readout, and the readout
   is repeated.

The frame counter counts each frame start one core cycle before the lanes
swap their banks, and ring accesses follow one another at least 60 ns
apart. A swap that comes before an entry read has therefore always been
counted when the second ``FRAME_COUNT`` read takes place.

4.4 Releases Seen by Software
-----------------------------

The four releases carry the same ``ID``, so a driver tells them apart by
a read of ``REVISION``. The table lists the accesses that differ between
the releases, and 0x001C, which stays unmapped in all four.

===================================  ===========================  =====================================  =====================================  =====================================
Access                               Release 1.2                  Release 1.3                            Release 1.4                            Release 1.5
===================================  ===========================  =====================================  =====================================  =====================================
read of 0x0020                       ``ring_pslverr``, data zero  OKAY, 0x0000_0001                      OKAY, 0x0000_0002                      OKAY, 0x0000_0003
write to 0x0020                      ``ring_pslverr``             ``ring_pslverr``, sets ``STATUS[24]``  ``ring_pslverr``, sets ``STATUS[24]``  ``ring_pslverr``, sets ``STATUS[24]``
access answered with an error        ``STATUS`` unchanged         sets ``STATUS[24]``                    sets ``STATUS[24]``                    sets ``STATUS[24]``
read of ``STATUS``                   bit 24 zero                  bit 24 is the access error flag        bit 24 is the access error flag        bit 24 is the access error flag
write of 1 to ``STATUS[24]``         no effect                    clears the flag                        clears the flag                        clears the flag
access to 0x001C                     ``ring_pslverr``             ``ring_pslverr``                       ``ring_pslverr``                       ``ring_pslverr``
entry of a lane in the first frame   can hold an update that      can hold an update that                zero                                   zero
after a disabling frame start        started from t+4 to t+8      started from t+4 to t+8
entry of a lane in the frame from    can hold an update of an     can hold an update of an output        can hold an update of an output        holds only samples issued from t+6
a frame start in t+4 that enables    output that was in the       that was in the detector at t          that was in the detector at t
it again after one in t that         detector at t
disabled it
``DISCARD_COUNT`` after a disabling  can count an output that     can count an output that               counts no such output                  counts no such output
write before the first frame start   was in the detector at the   was in the detector at the
                                     write                        write
===================================  ===========================  =====================================  =====================================  =====================================

A driver takes an error answer to the ``REVISION`` read as revision 0,
which is release 1.2, and the low byte otherwise. It reads
``STATUS[24]`` only where the revision is 1 or more. The ``REVISION``
read does not set ``STATUS[24]`` in any release, because release 1.2
has no flag and releases 1.3 to 1.5 answer the read with OKAY. Where a
lane is disabled at a frame start in release 1.2 or 1.3, software
ignores that lane's first disabled frame. Where a frame start enables a
lane 4 cycles after one that disabled it, in releases 1.2 to 1.4,
software ignores that lane's frame from the second one.

5 Timing of Effects
===================

The table gives the core cycle in which an input takes effect, for a value
at the ports in core cycle t and for a ring access that the register file
performs in core cycle w.

===================================================================  =============================================================
Input                                                                Effect
===================================================================  =============================================================
``frm_strobe`` with ``frm_bin`` = 0                                  ``FRAME_COUNT`` incremented from t+3, ``LANE_EN`` sampled
                                                                     by the lanes in t+3, banks swapped for every update that
                                                                     starts from t+4
``frm_strobe`` with another bin                                      new bin for every update that starts from t+4
write of ``LANE_EN``, ``SHIFT``, ``FREQ``                            register value from w+1
write of 1 to a ``STATUS`` bit                                       bit clear from w+1 unless its event comes in w
access with an error (release 1.3 on)                                ``STATUS[24]`` set from w+1, with the error hold register
                                                                     and the acknowledge
band sample at a full FIFO                                           ``STATUS[b]`` set from t+2
update that saturates or meets a count of 1023, starting in cycle s  ``STATUS[8+l]`` set from s+6
CIC output that meets a full MAC queue                               ``STATUS[16+l]`` set from i+19, where i is the cycle in which
                                                                     the sequencer issues the output's last sample
===================================================================  =============================================================

A detector update starts when it reads its entry from the SRAM, a variable
time after its last input sample reached the ports (the MAC queue adds a
wait that depends on the other bands). The bin of an update is set by that
cycle. A testbench that compares bins with a model therefore gives strobes
while no update is near its start, for example while the lanes are idle.

While a lane's MAC queue is empty and its engine idle, the wait is fixed
and the same for every band and lane. A band sample at the ports in cycle t
that completes a compensation output (every 32nd sample of the band that
the lane takes) gives an update that starts in cycle t+68. A bin strobe in
cycle t+64 or earlier therefore moves that update to the new bin, and one
in t+65 or later leaves it in the ending bin. In a busy lane the update
starts later than t+68 by the cycles that its output waits in the MAC
queue beyond an idle engine's start (section 8.2).

6 Meeting Requests
==================

Requests that meet on one address or resource have the outcomes in the
table. Where the order is free, either outcome of the table can occur.

==================================  ==============================================================================
Requests that meet                  Outcome
==================================  ==============================================================================
detector update and ring read       Never in one cycle. Updates use the active bank and the ring the readable
of one SRAM                         bank. An update that read its bank before a swap keeps that bank until its
                                    write is done, and a ring read of that bank waits until then (at most 3
                                    core cycles) and returns the entry with that update included.
bank swap and ring read             Order free. A read that the detector issues in the swap cycle or before
                                    returns the entry of the previous readable frame, and one issued after it
                                    returns the frame that the swap ends. The frame counter check of section
                                    4.3 detects the case.
bank swap and detector update       An update keeps the bank and entry latched at its read. An update that
                                    starts in the swap cycle or before belongs to the ending frame, and a
                                    later one to the new frame. Two frame starts within one update drop its
                                    write without a flag, which the strobe spacing of section 7 rules out.
bin strobe and update in flight     The update keeps the bin latched at its read. Updates that start from
                                    t+4 (section 5) go to the new bin.
``FREQ`` write and a stream         Applies from the next sample of that band that enters the NCO. The phase
                                    carries on without a jump. The order against a given RX sample is free.
``SHIFT`` write within a bin        Applies from the next update that enters the detector. The entries of that
                                    frame then hold sums with both shifts.
``LANE_EN`` change                  Takes effect at the lane's next frame start (the value of t+3, section 5).
                                    Before the first frame start after a core reset it takes effect one
                                    core cycle after the write. An enabled lane clears its NCO, mixer, CIC
                                    and MAC engine state for one cycle before it accepts samples. A lane
                                    enabled at a frame start takes the samples that the sequencer issues
                                    from cycle t+2, and a lane disabled there takes none issued from t+1.
                                    Before the first frame start, a write performed in cycle w enables a
                                    lane from the sample issued in w and disables it from the sample issued
                                    in w-1. A disabled lane takes no updates, but its detector still swaps
                                    and can be read. A lane disabled at a frame start drops every output
                                    still inside its detector, so none of its updates starts from t+4 and
                                    its first disabled frame reads zero. Before the first frame start, a
                                    disabling write drops every output whose update would start after
                                    the cycle in which the write takes effect, and ``DISCARD_COUNT``
                                    counts none of them.
                                    The drop holds whatever a later frame start does. Releases 1.2
                                    and 1.3 do not drop those outputs, and release 1.4 keeps one where
                                    a frame start 4 cycles later enables the lane again (section 4.4).
``STATUS`` write 1 and an event     The bit stays set. ``STATUS[24]`` never meets its clear (below).
in the same cycle
``STATUS[24]`` error and clear      Never in one cycle. The register file performs one access at a time, and a
(release 1.3)                       write to ``STATUS`` is mapped and writable, so it never errors. An error
                                    followed at once by a write of 1 to bit 24 leaves the flag clear, and a
                                    clear followed at once by an error leaves it set.
band sample at a full FIFO          The sample is dropped and its band's overflow bit is set, even in a cycle
                                    in which the sequencer pops that FIFO.
CIC output at a full MAC queue      The output is dropped and the lane's queue overflow bit is set, even in a
                                    cycle in which the engine takes the head of the queue (section 8).
core reset and ring access          The access ends either with OKAY and correct data, or with
                                    ``ring_pslverr`` and zero data. A write that ends with ``ring_pslverr``
                                    may have taken effect before the reset, which then cleared it. After a
                                    reset shorter than two ``ring_clk`` cycles it may instead take effect
                                    just after the reset, where the node raised its request after the
                                    release (section 3.4), which leaves it in place. It is therefore
                                    repeated.
ring reset and ring access          The transfer is abandoned. An access that the core has taken completes
                                    there (a write takes effect, an ``ENTRY_LO`` read updates the captured
                                    high word) and its answer is discarded. While the node is in reset
                                    ``ring_pready`` stays low, and the first access after the reset is served
                                    normally.
ring reset and an erroring access   In release 1.3 an erroring access that the core has taken completes there
(release 1.3)                       and sets ``STATUS[24]``. Its answer is discarded, so the flag may be set
                                    although the master never saw the error. An access that the core had not
                                    taken before the reset leaves the flag as it was.
core reset and an erroring access   In release 1.3 the reset clears the flag if the register file performed
(release 1.3)                       the access before it. An access whose request the node raised after a
                                    reset shorter than two ``ring_clk`` cycles had ended can be performed
                                    after the reset and then sets the flag (section 3.4). Any other access that the
                                    register file had not taken before the reset is never performed, so it
                                    leaves the flag clear. The access ends with ``ring_pslverr`` in every
                                    case, from the register file or from the ring node.
``ENTRY_HI`` without a preceding    Returns the word captured by the most recent completed ``ENTRY_LO`` read
``ENTRY_LO``                        of any lane and entry, or zero if there was none since the core reset.
                                    It ends with OKAY.
reads of two lanes                  Serialized by the ring, which carries one access at a time. ``ENTRY_HI``
                                    returns the word of the last ``ENTRY_LO``, whichever lane it read.
==================================  ==============================================================================

7 Rules for the Integrator
==========================

The block works as specified only while its neighbours keep the rules
below.

======================================  ===================================================================
Rule                                    Value
======================================  ===================================================================
RX burst contract                       at most 8 samples of one band in any 64 consecutive core cycles
strobe spacing                          at least 4 core cycles between two ``frm_strobe`` pulses, the length
                                        of one detector update (read, capture, add, write)
bin length                              at most 1023 updates of a band, 266 us at 3.84 MS/s
frame length                            at most 17 ms (64 bins of 266 us), at least 125 us for a whole
                                        readout (datasheet, section 3.7)
readout of one bank of all lanes        1,536 reads of 60 ns, 92 us back to back, up to 99.8 us when every
                                        ``ENTRY_LO`` has 5 wait states
``core_rst_n`` low                      at least 16 ``core_clk`` cycles
``ring_rst_n`` low                      at least 4 ``ring_clk`` cycles
reset order                             free, each reset alone or both, at any time
APB transfer                            inputs steady from the setup phase to the edge that samples
                                        ``ring_pready`` high
``func`` mode                           ``scan_mode`` = 0, ``scan_en`` = 0
``shift`` mode                          ``scan_mode`` = 1, ``scan_en`` = 1, the three clocks at 100 MHz
                                        from one source
======================================  ===================================================================

A readout at 125 us leaves 8 ring cycles a read, so a master may put up to
two idle ring cycles after a read of 60 ns and one after a read of 70 ns.

8 Inputs beyond the Burst Contract
==================================

The block keeps working when the RX front end breaks the burst contract,
but it drops data at two places and flags each drop in ``STATUS``. Nothing
stalls, no state is cleared, and the frame timer, the detectors and the
register ring go on as in normal operation.

8.1 Band FIFOs
--------------

A band sample that meets a full FIFO is dropped and sets the band's bit of
``STATUS[3:0]`` (section 6). The sequencer still issues one sample in every
cycle in which a FIFO holds one, so with every band valid in every cycle
each band is issued in every fourth cycle and three of its samples in four
are dropped. The NCO of a band advances only with the samples that are
issued, so the dropped ones leave no trace in the lanes.

8.2 MAC Queue
-------------

A lane's CIC yields one output per band for every 8 samples issued of that
band, and a queue of 16 outputs stands ahead of the MAC engine. A CIC
output that reaches the queue in a cycle in which the queue holds 16
outputs is dropped, even if the engine takes the head of the queue in that
cycle. The drop sets the lane's bit of ``STATUS[18:16]``. The engine never
sees a dropped output, so the band's halfband and compensation counts do
not advance for it. The band's delay lines then hold only the outputs that
were taken, and the decimation phase of both filters moves by one for each
dropped output.

Which outputs are dropped follows from the engine's schedule. The engine
starts on the oldest output of the queue in the cycle after it ends the
previous one, or three cycles after the output reached an empty queue of an
idle engine, and spends the cycles below on it, by the band's counts before
that output. The reference model (class ``MacQueue``) repeats the schedule
cycle by cycle. Lanes with the same history since their last clear drop the
same outputs.

==================  =====================  ============================  ===================================================
Halfband count      Compensation count     Engine cycles                 Work
==================  =====================  ============================  ===================================================
even                any                    1                             sample write
odd                 even                   10, and 1 more 8 cycles       sample write and 9 halfband taps, then the
                                           after the last tap            halfband result write, which stalls the engine
odd                 odd                    34                            sample write, 9 halfband taps, 23 compensation
                                                                         taps and the halfband result write
==================  =====================  ============================  ===================================================

Four outputs of a band therefore take 47 engine cycles, or 11.75 cycles an
output. With every band valid in every cycle a lane receives an output
every 8 cycles, so its queue fills and drops about a third of the outputs
from then on. In the testbench run ``overload`` (2,048 cycles of every band
valid, all lanes with the same history) each lane dropped 69 outputs.

8.3 Flags and the Next Frame
----------------------------

The FIFO and queue overflow bits are sticky. A frame start clears neither
them nor any lane state. Each bit is cleared by writing 1 to it, one bit
at a time or several at once (section 4.2).

The frame in which the drops fell holds the updates that were made. Once
the RX ports keep the contract again and the queues have drained, no output
is dropped, and the entries of later frames are those that the reference
model gives for the samples and outputs that were taken. A queue holds at
most 16 outputs and four outputs of a band take 47 cycles, so the queues
drain a few hundred core cycles after the last sample at the ports. In the
run ``overload`` the model's lanes were idle 223 cycles after it, and the
testbench waits 800. A band's filter outputs depend on the dropped stretch
for its next 15 halfband and 24 compensation inputs. The moved decimation
phase stays until the lane is cleared by a lane enable or a core reset.

In simulation, the RTL's assertion on the MAC queue stops the run with an
error at the first dropped output. A test that breaks the contract on
purpose turns assertions off (``$assertoff``) until the queues have
drained, and on again before its next checks.

9 Four-Lane Derivative (Release 2.0)
====================================

Release 2.0 is the four-lane derivative, top module ``imd4_top``, with a
fourth order lane, lane 3, for IM9. Its ports are those of section 2,
with the same names, widths, clocks, budgets, edges, drivers and loads,
745 signal pins in all. Sections 1 to 8 hold for release 2.0 with lane l
from 0 to 3, except where this section says otherwise. Release 2.0
carries the function of release 1.3, the access error flag
``STATUS[24]`` and the ``REVISION`` register included.

9.1 Register Map
----------------

The register map at four lanes is listed below, with lane l from 0 to 3,
band b from 0 to 3 and entry e from 0 to 255. Bits not listed read as
zero and are ignored on a write, and the reset values are those after a
core reset.

=========================  ====================  ======  ==============  ===================================================
Address                    Name                  Access  Reset           Fields
=========================  ====================  ======  ==============  ===================================================
0x0000                     ``ID``                RO      0x494D_4404     [31:0] identification, low byte ``NUM_LANES``
0x0004                     ``LANE_EN``           RW      0               [3:0] enable of lane l in bit l
0x0008                     ``FRAME_COUNT``       RO      0               [15:0] frame starts since the core reset, wraps
0x000C                     ``STATUS``            W1C     0               [3:0] FIFO overflow of band b in bit b,
                                                                         [11:8] saturation of lane l in bit 8+l,
                                                                         [19:16] queue overflow of lane l in bit 16+l,
                                                                         [24] access error
0x0010 + 4l                ``DISCARD_COUNT[l]``  RO      0               [15:0] updates discarded before the first frame
                                                                         start, saturating at 65535
0x0020                     ``REVISION``          RO      0x0000_0000     [7:0] metal revision within the base
0x0100 + 0x40l             ``SHIFT[l]``          RW      0               [3:0] right shift of the coherent sums
0x0110 + 0x40l + 4b        ``FREQ[l][b]``        RW      0               [31:0] NCO frequency word of lane l, band b
0x1000 (l+1) + 8e          ``ENTRY_LO[l][e]``    RO      0               [31:0] entry bits 31 to 0, captures bits 63 to 32
0x1000 (l+1) + 8e + 4      ``ENTRY_HI[l][e]``    RO      0               [31:0] the captured high word
=========================  ====================  ======  ==============  ===================================================

Lane 3's registers, which the three-lane map leaves unmapped, stand at
these addresses.

=======================  ==============================  ==========================================
Register                 Address                         Fields
=======================  ==============================  ==========================================
``LANE_EN[3]``           0x0004                          bit 3
``STATUS``               0x000C                          bit 11 (saturation), bit 19 (queue
                                                         overflow)
``DISCARD_COUNT[3]``     0x001C                          [15:0]
``SHIFT[3]``             0x01C0                          [3:0]
``FREQ[3][b]``           0x01D0 + 4b                     [31:0]
``ENTRY_LO[3][e]``       0x4000 + 8e                     [31:0], entries at 0x4000 to 0x47FF
``ENTRY_HI[3][e]``       0x4000 + 8e + 4                 [31:0]
=======================  ==============================  ==========================================

Every address not named above answers with ``ring_pslverr``, and a write
to a read-only register does too, as in section 3.4. Each such access
sets ``STATUS[24]``. The unmapped ranges are these.

====================================================  ================================================
Unmapped addresses                                    Where
====================================================  ================================================
0x0024 to 0x00FF                                      between ``REVISION`` and ``SHIFT[0]``
0x0104 + 0x40l to 0x010F + 0x40l                      between ``SHIFT[l]`` and ``FREQ[l][0]``
0x0120 + 0x40l to 0x013F + 0x40l                      after ``FREQ[l][3]``
0x0200 to 0x0FFF                                      below the entry windows
0x1800 + 0x1000 l to 0x1FFF + 0x1000 l                upper half of each lane's entry window, 0x4800 to
                                                      0x4FFF for lane 3
0x5000 to 0xFFFF                                      above the last entry window
every address with ``ring_paddr[1:0]`` not zero       unaligned
====================================================  ================================================

``ID`` reads 0x494D_4404, the ASCII code of "IMD" and ``NUM_LANES`` = 4.
``LANE_EN`` has four enable bits, each taking effect as in section 6.
Lane 3's ``STATUS`` bits, ``DISCARD_COUNT[3]``, ``SHIFT[3]``,
``FREQ[3][b]`` and entries behave as those of the other lanes (section
4.2), and ``ENTRY_HI`` at any of the four windows returns the one
captured high word.

9.2 Revision
------------

``REVISION`` gives in bits 7 to 0 the metal revision of the layout within
the base that ``ID`` identifies, and bits 31 to 8 read as zero. It reads
0x0000_0000 at release 2.0. Each bit comes from a revision cell whose
output a connection in the metal layers sets, so that no register holds
it and no reset or write changes it. A metal-only change of the
derivative moves the connections of the bits that change, and its
layout then answers with its own revision, 1 for the first such change.
A new base starts again at 0 and is told apart by ``ID``. A write to
``REVISION`` answers with ``ring_pslverr`` and sets ``STATUS[24]``, and
0x0021 to 0x0023 are unaligned, as in release 1.3.

9.3 Products Seen by Software
-----------------------------

The two products and their releases answer the accesses below
differently. Release 2.0's lanes take release 1.5's detector, so a lane
disabled at a frame start drops the output still inside its detector
there too, whatever a later frame start does.

===================================  ======================  ======================  ======================  ======================  ======================
Access                               Release 1.2             Release 1.3             Release 1.4             Release 1.5             Release 2.0
===================================  ======================  ======================  ======================  ======================  ======================
read of ``ID``                       0x494D_4403             0x494D_4403             0x494D_4403             0x494D_4403             0x494D_4404
read of 0x0020                       ``ring_pslverr``,       OKAY, 0x0000_0001       OKAY, 0x0000_0002       OKAY, 0x0000_0003       OKAY, 0x0000_0000
                                     data zero
``STATUS[24]``                       reads zero, no effect   access error flag       access error flag       access error flag       access error flag
access to 0x001C                     ``ring_pslverr``        ``ring_pslverr``        ``ring_pslverr``        ``ring_pslverr``        ``DISCARD_COUNT[3]``
lane 3's registers and window        ``ring_pslverr``        ``ring_pslverr``        ``ring_pslverr``        ``ring_pslverr``        mapped (section 9.1)
first frame after a disabling        can hold an update      can hold an update      zero                    zero                    zero
frame start
frame from a frame start that        can hold an update      can hold an update      can hold an update      samples from t+6 only   samples from t+6 only
enables a lane in t+4 after one
in t that disabled it
===================================  ======================  ======================  ======================  ======================  ======================

A driver takes ``STATUS[24]`` to be present wherever a read of
``REVISION`` answers OKAY, in both products, and takes the metal
revision from bits 7 to 0 of that answer, counted within the base that
``ID`` identifies. An error answer means release 1.2, which has no flag.
The rule of section 4.4, which uses the flag only from revision 1 on,
gives the same result on the three-lane product, but it would miss the
flag of release 2.0, which answers 0 with OKAY. A driver that serves
both products therefore uses the rule of this section. The ``REVISION``
read sets ``STATUS[24]`` in no release.

9.4 Minimum Frame
-----------------

A whole readout of one bank of all four lanes takes 2,048 entry reads
(256 entries of two words in each lane) and the two ``FRAME_COUNT``
reads of section 4.3, 2,050 reads in all. Its length depends on the pace
of the reads, as the table shows.

====================================================  ====================================  ==========
Pace                                                  Reads                                 Readout
====================================================  ====================================  ==========
back to back                                          2,050 of 60 ns                        123.0 us
every ``ENTRY_LO`` with its fifth wait state          1,024 of 70 ns and 1,026 of 60 ns     133.2 us
one read every 80 ns                                  2,050 of 80 ns                        164.0 us
====================================================  ====================================  ==========

A frame must therefore last at least 165 us for a whole readout of
release 2.0, in place of the 125 us of section 7. In shorter frames a
readout paced at 80 ns always spans a frame start, the second
``FRAME_COUNT`` read differs from the first, and no readout completes. A
readout in 165 us leaves 80.5 ns a read, so a master may put up to two
idle ring cycles after a read of 60 ns and one after a read of 70 ns.

9.5 Changes at Four Lanes
-------------------------

Where the text of sections 1 to 8 is written for three lanes, release
2.0 reads it as the table gives.

=========  =====================================  =======================================================
Section    Three-lane text                        Release 2.0
=========  =====================================  =======================================================
1          tables for ``NUM_LANES`` = 3           ``NUM_LANES`` = 4, with the same ports and 745 pins
2.6        eight chains                           each chain runs through the top's flops and then
                                                  through one lane, chains 2k and 2k+1 through lane k,
                                                  with the same ``scan_in`` and ``scan_out`` pins
3.3        access times                           unchanged, because the register file, the ring node
                                                  and the lanes keep their logic
4.1, 4.2   map and fields with l from 0 to 2      section 9.1
4.4        releases 1.2 to 1.5                    section 9.3
5          timing of effects                      unchanged for every lane, lane 3 included, so an idle
                                                  lane's update starts in cycle t+68
6          reads of two lanes                     reads of any two of the four lanes, serialized alike
7          frame length at least 125 us, and      frame length at least 165 us, and a readout of 2,048
           a readout of 1,536 reads               entry reads (section 9.4)
8.2        queue overflow in ``STATUS[18:16]``    queue overflow in ``STATUS[19:16]``
=========  =====================================  =======================================================

Every other rule of section 7 holds for release 2.0 as written.
