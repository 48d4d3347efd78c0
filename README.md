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

## Status

Release 1.0 is commit e9c0a60, and the design is **signed off** at commit
b2b4736, whose layout is the same. The release run (run 09), made from a
clean checkout of e9c0a60 with `make check`, `make signoff
SIGNOFF_FLAGS=--release` and `make handoff`, passed every check that
judges the design, among them DRC, LVS, timing at every corner in both
modes, IR drop, gatesim, equivalence, the RTL match, mutants, coverage and
the nine planted faults, and all six of the project's own checks. It
failed only the record of figures, which still held run 08's count of 214
endpoints under exceptions where the release netlist has 212, because the
sign-off command refuses to write the record in a release run. The record
was renewed on the release layout (commit b2b4736), and the whole run
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of b2b4736
(run 10) gave the same netlist and layout and ended in **SIGNOFF PASS**.

The read-back of the release views failed on six hold figures of two ring
inputs, where the router's timer had taken two pins of one gate as
switching together. The views are now written with each input timed alone
(commit 071f0c6), and views rebuilt from the release layout pass the
read-back (run 10 record). Nothing stands in
[signoff/pending](signoff/pending), and the run records list what was not
run or not judged.

The table gives the targets against the measured results of the release
run (run 09, made from a clean checkout of e9c0a60 with an empty
build folder), unless another run is named. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps | +21.6 ps slack | 09, e9c0a60 |
| Hold at FF, functional and shift | 0 | +8.6 ps | 09, e9c0a60 |
| Scan shift setup at SS | 10 ns | +4.34 ns | 09, e9c0a60 |
| Data transition at every corner | 90 ps | met | 09, e9c0a60 |
| Clock slew at register pins, TT | 50 ps | 18.0 ps | 09, e9c0a60 |
| Clock transition at every tree pin | 50 ps | 39.8 ps (SS) | own check, 09, e9c0a60 |
| Clock trunks on M6 and M7 only | every trunk net | 237 of 237 | own check, 09, e9c0a60 |
| SRAM clock to read data, SS | estimate | 419 ps (218 ps x 1.65 x 1.10 x 1.06) | datasheet 5.1, e9c0a60 |
| Static IR drop, SRAMs at 3 mW | 2 % | 0.95 % (TT workload); 1.08 % at SS | 09, e9c0a60; SS on the ab56f26 build |
| Power, workload at TT | none | 110.5 mW | 09, e9c0a60 |
| DRC and router violations | 0 | 0 | 09, e9c0a60 |
| LVS (metal traced to cell pins) | clean | clean | 09, e9c0a60 |
| SLVT share | 25 % | 3.07 % of instances | own check, 09, e9c0a60 |
| Die area | 38,221 um2 | 38,220.6 um2 (276.48 x 138.24 um) | 09, e9c0a60 |
| Starting utilization | 50 %, 2:1 | 50.05 %, core 271.08 x 135.54 um | own check, 09, e9c0a60 |
| Cells | 53,000 planned, 106,000 ceiling | 74,312 synthesized, 105,925 placed | 09, e9c0a60 |
| Band output rate | at least 3.83 MS/s | 3.840 MS/s | 09, e9c0a60 |
| Dropped samples | 0 | 0 | 09, e9c0a60 |
| NCO spurious-free range | at least 84 dB | 101 dB | model tests, 276c9e7 |
| Mutants killed | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | 09, e9c0a60 |
| Coverage | 90 % lines and branches | 100 % and 100 % | 09, e9c0a60 |
| Planted faults of the own checks | every one caught | 9 of 9 | 09, e9c0a60 |
| Scan shift through eight chains | every chain | 8 of 8, 2,008 or 2,009 flops | own check, 09, e9c0a60 |
| Four-state reset of control outputs | no unknown | none unknown | own check, 09, e9c0a60 |
| Sign-off command, whole run with --release | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 10, b2b4736 |
| Hand-off views against flat timing | 5 ps | 4,326 of 4,332 within 3.7 ps (6 hold figures up to 10.0 ps); rebuilt views 4,332 of 4,332 | 09, e9c0a60; rebuilt 071f0c6 |

## Building and testing

The test command is

    make check

It runs the model's unit tests, the RTL lint, the regeneration check of
the generated tables and of the SRAM corner factors, the sign-off
command's lock, design, bench, mutant and coverage checks, synthesis and
the layout through detailed placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off run on the placed layout and
the floorplan check. CI runs the same through `.ci/run`, which installs
missing programs and Python packages first.

`make signoff` rebuilds the design to GDS (the last layout stage is an ECO
on the routed design), runs the whole sign-off and then the project's own
checks (clock wire by layer, clock transition at every tree pin, Vt mix,
utilization, skew and insertion delay, the scan shift simulation and the
four-state reset simulation). `SIGNOFF_FLAGS=--release` adds the planted
faults that need a layout. `make handoff` builds the hand-off views (GDS,
LEF, Liberty at three corners, netlists, SPEF, the integrator's SDC, the
grade script and the clock wire report) and reads them back against flat
timing of the routed block. `make worst-paths` lists the worst setup and
hold paths by unit. `make place`, `make synth` and `make equiv` run single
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
| `constraints/` | functional and scan-shift SDC and the long-life grade |
| `flow/` | layout stages: floorplan, pins, grid, placement, scan, tree, routing, ECO, hand-off views |
| `scripts/` | stage helper and the project's own checks |
| `tools/` | everything that names a team tool |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, review record |
| `runs/` | table of runs and a record of each run that decided something |
