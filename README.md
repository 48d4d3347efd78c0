# Fellhorn-IMD

Fellhorn-IMD is the multi-order intermodulation detector bank of a macro
radio unit's PIM analyzer. It takes four receive bands of complex 14-bit
samples at 122.88 MS/s, mixes each band down in three order lanes (IM3,
IM5 and IM7 of the transmit tone pair), decimates by 32 and accumulates log
power and coherent I and Q sums into 64 time bins per band in ping-pong
SRAM pairs, read over an APB register ring. A 256-bit transmit bus crosses
the block in two register stages on its own clock. The block is the level
`imd` (top module `imd_top`), implemented flat on ASAP7 at 1.1 GHz under a
long-life grade, with nine 256x64 SRAMs.

![Routed layout](doc/layout.png)

## Releases

Each release is named by its commit, with its release run and main
figures. Power is the sign-off power check's at the typical
corner on the workload, and logic power is that total less the SRAMs,
whose figure rests on the abstract view.

| Release | Commit | Run | Verdict | Setup, SS | Hold, FF | Logic power | Power | IR drop |
|---|---|---|---|---|---|---|---|---|
| 1.0 | e9c0a60 (signed off at b2b4736) | 09, 10 | SIGNOFF PASS | +21.6 ps | +8.6 ps | 55.7 mW | 110.5 mW | 0.95 % |
| 1.1 | dafbdbd (layout of b1e535f) | 12, 13 | SIGNOFF PASS (run 13) | +39.7 ps | +11.0 ps | 42.59 mW | 97.37 mW | 0.98 % |

Release 1.1 recovers power by gating each unit's clock at the rate at
which its registers load (datasheet section 8): 29 clock gates beside the
three lane gates, each on a gate station beside a station of the clock
trunk. The function at the ports is that of release 1.0, cycle for
cycle, and every register holds the same value as in release 1.0 in
every cycle.

## Status

Release 1.1 is commit dafbdbd, and it is **signed off**. A whole
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of it, with an
empty build folder and an empty home folder, gave SIGNOFF PASS with 30
checks passed and four not applicable (frozen, antenna, rebuilt, levels,
as in release 1.0), and the project's own checks passed 8 of 8 (run 13).
The same clone's `make handoff` read the views back against flat timing
within 3.6 ps at three corners. The CI script (`.ci/run`, which runs
`make check`) passed on another clean clone of dafbdbd.

The gate duty check was added after the release (run 14). A whole
release sign-off at d8c4e83, which holds it, also gave SIGNOFF PASS, with
all eleven planted faults caught and the own checks 9 of 9 (run 15).

The design, constraints and layout scripts of dafbdbd are those of
b1e535f, whose release run (run 12) failed sign-off on one planted fault
only: the fault `gate_test_enable_lost` of the own scan shift check named
a per-band clock gate that the gating work had merged, so its build found
no such gate. Commit 1345edc names the lane's single phase gate, and in
run 13 the faults check caught all ten planted faults. The final DEF of
run 13 equals run 12's, so every layout figure below comes from both
runs, and the record of figures (renewed in run 11) passed 20 of 20.

The logic power, the power check's total less the SRAMs, is 42.59 mW
against the target of 44 mW and 55.7 mW in release 1.0, with 97.37 mW in
all. The function at the ports is unchanged: the locked testbench passes,
the lockstep comparison with release 1.0's RTL matches every output port
at every clock edge over the bench's runs and four random runs, and the
formal comparison proves every register of the two equal, each gated
clock taken as a clock enable. Nothing stands in
[signoff/pending](signoff/pending).

Open and weak points, each with its record:

- Mutants that widen a gate's enable change no port output and no
  register value. The early mutant run on the gating RTL left six
  survivors (run 11), among them three that the own checks see: the scan
  shift check a lost test enable, the lockstep comparison a lost reset
  term, and the gate duty check (run 14, added after the release
  sign-off) a widened NCO phase enable. The duty check reads one workload
  and lets each gate open in half a point more than its measured duty,
  and it cannot see a widened lane gate. The release run's draw left two
  survivors, those of release 1.0.
- The RTL match of the netlist rests on random cycles where its proof is
  incomplete (1,133 of 49,213 points), and deep equivalence faults stay
  undecided within the budget, as in release 1.0.
- The equivalence tool decided none of the comparisons with release 1.0,
  so Yosys proves them (tools/README.rst, section 5).
- The SRAMs' power rests on the abstract view, which charges every clock
  edge, and the SRAM clocks are not gated.
- The lockstep comparison starts both copies from zero and cannot see a
  difference that only an unknown power-up value would show.
- DRC samples windows of the layout, as in release 1.0, and neither
  sign-off nor the views count two gate inputs switching together.

## Release 1.1 targets

The table gives the targets against the measured results of the whole
release sign-off (run 13, a clean clone of dafbdbd with an empty build
folder), unless another run is named. Run 12, on b1e535f, built the same
layout and measured the same figures. The gate duty check was added after
it and ran on the RTL alone (run 14). Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Release 1.1 | Release 1.0 | Run, commit |
|---|---|---|---|---|
| Logic power, workload at TT (power less SRAMs) | 44 mW | 42.59 mW | 55.7 mW | 13, dafbdbd |
| Power, workload at TT, SRAMs apart | none | 97.37 mW (SRAMs 54.79 mW, estimate) | 110.5 mW | 13, dafbdbd |
| Core clock, setup at SS with the grade | 909 ps | +39.7 ps slack | +21.6 ps | 13, dafbdbd |
| Hold at FF, functional and shift | 0 | +11.0 ps | +8.6 ps | 13, dafbdbd |
| Scan shift setup at SS | 10 ns | +4.34 ns | +4.34 ns | 13, dafbdbd |
| Data transition at every corner | 90 ps | met | met | 13, dafbdbd |
| Clock transition at every tree pin | 50 ps | 39.1 ps (SS) | 39.8 ps | own check, 13 |
| Clock trunks on M6 and M7 only | every trunk net | 395 of 395 | 237 of 237 | own check, 13 |
| Static IR drop, SRAMs at 3 mW | 2 % | 0.98 % (TT workload) | 0.95 % | 13, dafbdbd |
| DRC and router violations | 0 | 0 | 0 | 13, dafbdbd |
| LVS (metal traced to cell pins) | clean | clean | clean | 13, dafbdbd |
| SLVT share | 25 % | 2.24 % of instances | 3.07 % | own check, 13 |
| Die area | 38,221 um2 | 38,220.6 um2 (276.48 x 138.24 um) | same | 13, dafbdbd |
| Starting utilization | 50 %, 2:1 | 50.09 %, core 271.08 x 135.54 um | 50.05 % | own check, 13 |
| Cells | 106,000 ceiling | 75,190 synthesized, 108,879 placed | 74,312 and 105,925 | 13, dafbdbd |
| Band output rate | at least 3.83 MS/s | 3.840 MS/s | 3.840 MS/s | 13, dafbdbd |
| Dropped samples | 0 | 0 | 0 | 13, dafbdbd |
| Mutants killed | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 13, dafbdbd |
| Coverage | 90 % lines and branches | 100 % and 99.8 % | 100 % and 100 % | 13, dafbdbd |
| Function at the ports, against release 1.0 | unchanged | 15 of 15 runs match at every output port | n/a | own check, 13 |
| Registers, against release 1.0 | equal | 16,809 points proved equal | n/a | own check, 13 |
| Planted faults of the own checks | every one caught | 10 of 10 | 9 of 9 | 13, dafbdbd |
| Scan shift through eight chains | every chain | 8 of 8, 2,008 or 2,009 flops | 8 of 8 | own check, 13 |
| Four-state reset of control outputs | no unknown | none unknown | none unknown | own check, 13 |
| Clock gate duty on the workload | measured duty plus half a point | 32 of 32 gates within their bounds | n/a | own check, 14 and 15 |
| Sign-off command, whole run with --release | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run 10) | 13, dafbdbd |
| Hand-off views against flat timing | 5 ps | 4,332 of 4,332 within 3.6 ps | 4,332 of 4,332 (rebuilt) | 13, dafbdbd |

## Building and testing

The test command is

    make check

It runs the model's unit tests, the RTL lint, the regeneration check of
the generated tables and of the SRAM corner factors, the sign-off
command's lock, design, bench, mutant and coverage checks, synthesis and
the layout through detailed placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off run on the placed layout, the
floorplan check and the gate duty check. CI runs the same through
`.ci/run`, which installs missing programs and Python packages first.

`make signoff` rebuilds the design to GDS (the last layout stage is an ECO
on the routed design), runs the whole sign-off and then the project's own
checks (clock wire by layer, clock transition at every tree pin, Vt mix,
utilization, skew and insertion delay, the scan shift simulation, the
four-state reset simulation, the lockstep and formal comparisons with
release 1.0 and the gate duty check). `SIGNOFF_FLAGS=--release` adds the planted faults that need a
layout. Every layout target rebuilds what its inputs' contents require,
from synthesis of the RTL on, so `make gds` after an RTL change
synthesizes again. `make handoff` builds the hand-off views (GDS,
LEF, Liberty at three corners, netlists, SPEF, the integrator's SDC, the
grade script and the clock wire report) and reads them back against flat
timing of the routed block. `make worst-paths` lists the worst setup and
hold paths by unit, and those into the clock gates' enables.
`make lockstep` runs release 1.0's RTL, taken from its commit, beside the
working RTL under the testbench's runs and seeded random stimulus, and
compares every output port at every clock edge. `make formal-compare`
proves the two equal, register by register, with each gated clock taken
as a clock enable. `make power-units` splits the sign-off power check's
figures by unit and group. `make gate-duty` runs the testbench's
workload with a counter in every clock gate and holds each gate's share
of core cycles to its bound in `tests/duty/duty_bounds.csv`. `make place`, `make synth` and `make equiv` run single
steps. Build output goes to `build/`.

## Required tools

- `signoff`, the sign-off command installed on the machine, which is the
  project's sign-off.
- Synthesis, layout, simulation and equivalence tools, and the ASAP7
  platform in `$FLOW_HOME/platforms/asap7`. [tools/README.rst](tools/README.rst)
  names them with their versions and the step that each runs.
- Python 3.11 with NumPy, Verilator, OpenROAD and KLayout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the project's simulation model of the SRAM macro |
| `model/` | bit-exact reference model, table generator and its tests |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `tests/faults/` | faults planted into built files to show that the own checks fail |
| `tests/lockstep/` | lockstep comparison of release 1.0's RTL and the working RTL |
| `tests/duty/` | counters in the clock gates and the bounds of their duty on the workload |
| `constraints/` | functional and scan-shift SDC and the long-life grade |
| `flow/` | layout stages: floorplan, pins, grid, placement, scan, tree, routing, ECO, hand-off views |
| `scripts/` | stage helper and the project's own checks |
| `tools/` | everything that names a team tool |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, review record |
| `runs/` | table of runs and a record of each run that decided something |
