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

![Placed layout](doc/layout_placed.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
layout flow through detailed placement are complete at full size, and the
checks of every landing pass. Clock trees, routing and the full sign-off
run are open.

The table gives the targets against the measured results. Each figure
names the run that gave it; runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 53,000 planned, 106,000 ceiling | 73,501 (3 lanes) | 01 |
| Starting utilization | 50 % in a 2:1 outline | 49.93 %, core 270.54 x 135.27 um | 02 |
| Setup at SS, functional, placed | within 45 ps of 909 ps | WNS -22.1 ps | 02 |
| SLVT share | at most 25 % | 6.5 % (synthesis) | 01 |
| Band output rate | at least 3.83 MS/s | 3.840 MS/s | bench `workload` |
| Dropped samples | 0 | 0 | bench `workload` |
| NCO spurious-free range | at least 84 dB | 101 dB | model tests |
| Mutants | 26 of 30 and 14 of 20 | pass, 5 survivors listed | CI |

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Building and testing

The test command is

    make check

It runs the model's unit tests, the RTL lint, the regeneration check of
the generated tables, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout through detailed placement, the
equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed layout and the floorplan check. CI runs the
same through `.ci/run`.

`make signoff` rebuilds the design from a clean checkout and runs the
whole sign-off. `make place`, `make synth` and `make equiv` run single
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
