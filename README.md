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
three lanes, and the layout is routed to GDS. The whole sign-off run
(run 04, commit 1d06ebc) passed 22 checks, among them equivalence,
functional timing at every corner, clocks, power, IR drop, routing, DRC
and LVS. It failed on the scan-enable tree and port buffers, on hold in
shift mode, and on items that the configuration now lists. What is open
stands in [signoff/pending](signoff/pending) with its figure.

The table gives the targets against the measured results, with the run
and commit that gave each. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with the grade | 909 ps | +30.3 ps slack | 04, 1d06ebc |
| Hold at FF / SS | 0 | +6.5 ps / +17.3 ps | 04, 1d06ebc |
| Scan shift, hold at SS | 0 | -183 ps (open) | 04, 1d06ebc |
| Data transition at SS | 90 ps | 253 ps on scan-enable pins (open) | 04, 1d06ebc |
| Clock transition at every tree pin, SS | 50 ps | 42.0 ps | own check, 04, 1d06ebc |
| Clock trunks on M6 and M7 only | every trunk net | 212 of 215 (open) | own check, 04, 1d06ebc |
| Static IR drop, SRAMs at 3 mW | 2 % | 1.02 % | 04, 1d06ebc |
| SLVT share | 25 % | 1.5 % of placed cells | own check, 04, 1d06ebc |
| Starting utilization | 50 %, 2:1 | 50.08 %, core 271.1 x 135.5 um | own check, 04, 1d06ebc |
| Cells | 53,000 planned, 106,000 ceiling | 74,486 synthesized, 102,721 placed | 04, 1d06ebc |
| Band output rate | at least 3.83 MS/s | 3.840 MS/s | bench `workload`, 3570744 |
| Dropped samples | 0 | 0 | bench `workload`, 3570744 |
| NCO spurious-free range | at least 84 dB | 101 dB | model tests, 276c9e7 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | bench, 3570744 |
| Coverage | 90 % lines and branches | 99.7 % and 99.8 % | bench, 3570744 |
| Scan shift through eight chains | every chain | 8 of 8, 2,008 or 2,009 flops | own check, 04, 1d06ebc |
| Four-state reset of control outputs | no unknown | none unknown | own check, 04, 1d06ebc |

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
