=================================
Fellhorn-IMD Design Review Record
=================================

1 Findings
==========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the design and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core reset clears the lane enables at its first edge, so a
       lane's clock gate closes and its control state keeps power-up
       values. The first SRAM write with an unknown address spoils the
       memory model.
     - serious
     - Every lane clock gate is held open while the synchronized core
       reset is asserted. The minimum core reset length is 16 cycles.
     - Four-state reset simulation from an all-unknown start at the
       minimum reset length, which then enables a lane and reads an empty
       bin as zero; bench ``resets``.
   * - 2
     - A disabled lane stops its detector: a ring read of it hangs or
       returns stale data, the lane skips swaps, and new updates add onto
       an old frame after re-enable.
     - serious
     - The detector, its valid bits, bank select and SRAM pair run on the
       ungated clock. Only the NCO, mixer, CIC and MAC engine are gated.
       An enable change takes effect at a frame start and clears the
       gated units.
     - Bench ``lane_enable``: a lane disabled mid-frame is read across two
       frame starts within a bounded time, re-enabled, and its next full
       frame compared with the model.
   * - 3
     - An update reads bank A before a swap and writes after it. Following
       the live bank select it writes into the new frame, and keeping bank
       A it meets a ring read on the same single port.
     - serious
     - An update latches its bank and entry at the read and writes there.
       A ring read of that bank waits while such an update is in flight.
       The detector and the ring never drive one SRAM in the same cycle.
     - Bench ``swap`` (strobes swept over every offset around an update
       with a ring read pending, both banks compared with the model) and
       the detector's single-port assertions.
   * - 4
     - A core reset during the acknowledge clears the read data, and the
       ring completes the read with OKAY and zero.
     - serious
     - The read-data hold register has no reset. The ring node's
       core-in-reset flag is set asynchronously, released on
       ``ring_clk`` and has priority over the acknowledge.
     - Bench ``reset_sweep``: a core reset at every core cycle of a ring
       read and a ring write, each access ending OKAY with correct data
       or with ``ring_pslverr``.
   * - 5
     - The kit's SRAM model ORs each write into the old word and starts
       unknown, so a smaller count never overwrites a larger one.
     - serious
     - The project's own model of the macro writes plainly and is named
       as the macro's model. No logic reads a word not written since
       reset.
     - Bench ``workload`` and ``lane_enable``: entries rewritten with
       smaller values across frames equal the model.
   * - 6
     - An 8-bit count limits a bin to 66.4 us, so a 10 ms frame of 64
       bins drops most of its data.
     - serious
     - The entry holds a 10-bit count, an 18-bit log sum and 18-bit I
       and Q sums, with a rounded shift per lane. Bins up to 1023
       updates (266 us) and frames up to 17 ms are supported.
     - Bench ``workload``: a 600-update bin with the saturation flag
       clear and entries equal to the model.
   * - 7
     - A truncating shift biases the coherent sums of zero-mean noise by
       about -0.47 LSB an update.
     - minor
     - The shift rounds (add half, then shift) in the model and the RTL.
       The remaining drift is 2^-(s+1) an update from exact half values.
     - Model unit test on zero-mean noise; bench ``workload``, whose
       noise band's sums are compared with the model.
   * - 8
     - The area estimate was low and the core was sized before scan, so
       the placed design would start above 50 %.
     - serious
     - The core is sized from the scan netlist with every flop counted as
       its scan flop.
     - Run record "First synthesis and lane count" and "First
       placement"; the floorplan check in CI (50.08 % at the start).
   * - 9
     - The slow-corner budget left no room for skew or clock-path derate,
       so a broadcast path built to 680 ps missed by about 57 ps.
     - minor
     - The budget gives about 660 ps of derated logic within a lane and
       630 ps across regions, and cross-region paths 600 ps or an extra
       register.
     - Placed timing at the slow corner with the grade applied (run
       record "First placement").
   * - 10
     - A disabled lane's MAC output valid stays high in the last gated
       cycle, so the detector takes the same result again and again. On
       re-enable, old samples in the pipelines enter the new filters.
     - serious
     - The MAC output valid into the detector is masked by the effective
       enable and the clear cycle. On enable every control state of the
       gated units is cleared for one cycle before samples are accepted
       (pipeline valids, queue, MAC sequencer, decimation phases and NCO
       phases), in the model and the RTL alike.
     - Bench ``lane_enable``: no update reaches a disabled lane, and the
       frame after re-enable equals a model run from a cleared lane.
   * - 11
     - The core-in-reset flag rises asynchronously into ring logic that is
       running, so ``ring_pready`` can complete while ``ring_pslverr``
       misses the error, or a flop goes metastable.
     - serious
     - The flag passes two further ``ring_clk`` synchronizer stages before
       any ring logic reads it.
     - Bench ``reset_sweep`` and ``resets``; the sign-off crossings check
       on the synchronizer structure. Metastability itself is not
       simulated.
   * - 12
     - A five-entry queue of CIC outputs overflows under the permitted
       input timing of 8 samples a band in 64 cycles, and no flag reports
       it.
     - serious
     - The queue holds 16 entries. Four bands in step at the burst limit
       reach at most 9 (7 queued, one in the entry register, one in
       progress). A push to a full queue sets a sticky flag, and an
       assertion fires in simulation.
     - Bench ``burst`` at the contract's limit with the assertion armed;
       the MAC engine's occupancy test.

2 Noted Without a Fault
=======================

The queue depth, the IR drop on the M8 and M9 grid, the M6 tracks left to
the bus beside the power via stacks, and the readout time against the
frame length could not be judged from the plan. They are settled by the
first runs and stated in the datasheet.
