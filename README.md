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

The design is **not signed off**. The RTL is frozen at full size with
three lanes, and the layout is routed to GDS. The last whole sign-off
run, made from a clean checkout of commit 66b6ae2 (run 05), passed 24
checks, among them equivalence, the RTL match, gatesim, coverage,
mutants, functional timing at every corner, clocks, power, IR drop,
routing, DRC and LVS, and failed three: a synchronizer pair split by a
scan chain, the scan-enable tree and port buffers, and hold in shift
mode. The flow was mended and the layout rebuilt at commit c86eb4b
(run 06), where the sign-off command's structure, crossings, electrical,
slack, routing and clock checks and all of the project's own checks
pass. No whole run has been made on that layout yet, so DRC, LVS, power,
IR drop, gatesim and equivalence rest on run 05. What is open stands in
[signoff/pending](signoff/pending).

The table gives the targets against the measured results, with the run
and commit that gave each. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps | +19.0 ps slack | 06, c86eb4b (flow; sign-off slack check passes) |
| Hold at FF, functional | 0 | +10.0 ps | 06, c86eb4b (flow; sign-off slack check passes) |
| Scan shift, setup and hold at SS and FF | 0 | met | 06, c86eb4b |
| Data transition at every corner | 90 ps | met | 06, c86eb4b |
| Clock transition at every tree pin, SS | 50 ps | 42.2 ps | own check, 06, c86eb4b |
| Clock trunks on M6 and M7 only | every trunk net | 237 of 237 | own check, 06, c86eb4b |
| Static IR drop, SRAMs at 3 mW | 2 % | 1.02 % | 05, 66b6ae2 |
| Power, workload at TT | none | 109.1 mW | 05, 66b6ae2 |
| SLVT share | 25 % | 1.76 % of instances | own check, 06, c86eb4b |
| Starting utilization | 50 %, 2:1 | 50.08 %, core 271.1 x 135.5 um | own check, 06, c86eb4b |
| Cells | 53,000 planned, 106,000 ceiling | 74,486 synthesized, 107,247 placed | 06, c86eb4b |
| Band output rate | at least 3.83 MS/s | 3.840 MS/s | 05, 66b6ae2 |
| Dropped samples | 0 | 0 | 05, 66b6ae2 |
| NCO spurious-free range | at least 84 dB | 101 dB | model tests, 276c9e7 |
| Mutants | 26 of 30 and 14 of 20 | pass, 4 survivors listed | 05, 66b6ae2 |
| Coverage | 90 % lines and branches | 99.7 % and 99.8 % | 05, 66b6ae2 |
| Scan shift through eight chains | every chain | 8 of 8, 2,008 or 2,009 flops | own check, 06, c86eb4b |
| Four-state reset of control outputs | no unknown | none unknown | own check, 06, c86eb4b |

## Building and testing

The test command is

    make check

It runs the model's unit tests, the RTL lint, the regeneration check of
the generated tables, the sign-off command's lock, design, bench, mutant
and coverage checks, synthesis and the layout through detailed placement, the
equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed layout and the floorplan check. CI runs the
same through `.ci/run`.

`make signoff` rebuilds the design from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (clock wire by layer,
clock transition at every tree pin, Vt mix, utilization, skew and
insertion delay, the scan shift simulation and the four-state reset
simulation). `make handoff` builds the hand-off views. `make place`, `make synth` and `make equiv` run single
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
| `constraints/` | functional and scan-shift SDC and the long-life grade |
| `flow/` | layout stages: floorplan, pins, grid, placement, scan |
| `scripts/` | stage helper and the project's own checks |
| `tools/` | everything that names a team tool |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, review record |
| `runs/` | table of runs and a record of each run that decided something |
