# Vryheid-MBF

Vryheid-MBF is the receive micro-beamformer and Hadamard transmit scheduler
for one 4x4 subarray tile of a matrix-probe ASIC, in IHP SG13G2 at 103 MHz.
Each of its 16 elements adds every 12-bit ADC sample into four Hadamard
partial sums held in its own 1024x64 SRAM. On the fourth firing of a group the
decoded values are read back at each element's delay, interpolated and summed,
and the block emits one 64-bit word every four cycles. The element tile
`mbf_tile` (four elements, four SRAMs) is hardened once and placed four times
under the top `vryheid_mbf`, which holds the firing sequencer, the delay
profile in two 256x32 SRAMs, the summing stations and an APB3 slave.

![Routed top level](doc/images/vryheid_mbf_final.png)

The picture shows the routed top (run R9): the four tile abstracts in a row,
the profile SRAMs at the centre of the north strip, the stations above their
tiles and the output stage at the east end. It is made by
`make vryheid_mbf-image` and reduced to 1,200 pixels with ImageMagick.

## Status

The design is **not signed off**: one own check fails (the routed tile's
utilization, 54.00% against 52%), and `signoff/pending` lists it together
with a weakness that a stricter antenna deck found inside the tile. Both
levels are routed and have whole sign-off runs. The element tile gives
SIGNOFF PASS (run R8) and the top gives SIGNOFF PASS (run R9), both recorded
in `runs/signoff.csv`. Flat timing across both levels meets every target in
both modes at both corners, and every tile port group lies within its budget
in all four contexts (R10). The RTL is frozen at commit 8d0db63.

The table below gives each target against the measured result, with the run
(see `runs/runs.rst`) and the commit whose files made it. Commit 3addfdc
holds the rebudgeted constraints from which R8, R9 and R10 were built.

| target | required | measured | run, commit |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | testbench `+test=workload`, 8d0db63 |
| decode latency at zero delay | at most 15 cycles | 13 cycles | testbench `+test=workload`, 8d0db63 |
| pass-through latency | exactly 4 cycles | 4 (min and max) | testbench, every run, 8d0db63 |
| output bit-exact against the model | every delay setting | all 7 runs pass | testbench, 8d0db63 |
| line and branch coverage | 90% each | top 99.4% and 96.7%, tile 100% and 95.5% | R9 and R8, 3addfdc |
| tile size (estimate) | about 15,000 cells | 15,480 synthesized, 19,552 routed | R1 7fcc785, R8 3addfdc |
| top size (estimate) | about 13,000 cells | 8,235 synthesized, 14,228 routed | R1, R9 3addfdc |
| tile utilization | 52% | 52.75% placed, **54.00% routed** | R8, 3addfdc |
| channels between tiles | at most 30 um, plain | 29.76 um, no cells | R9, 3addfdc |
| outline | about 4:1 | 7,320 x 1,689.66 um, 4.33:1 | R9, 3addfdc |
| setup at 103 MHz, slow corner, flat | no negative slack | +0.661 ns | R10, 3addfdc |
| hold, flat, slow and fast corners | no negative slack | +0.226 ns and +0.069 ns | R10, 3addfdc |
| scan shift at 25 MHz, flat, setup and hold | no negative slack | +15.522 ns, +0.069 ns (fast) | R10, 3addfdc |
| tile port budgets, four contexts | every group within budget | all within, least margin 0.093 ns (`sum_*`, `u_tile3`) | R10, 3addfdc |
| setup, tile alone, slow corner | no negative slack | +1.121 ns | R8, 3addfdc |
| hold, tile alone, fast and slow | no negative slack | +0.068 ns and +0.278 ns | R8, 3addfdc |
| setup, top with tile views, slow | no negative slack | +0.661 ns | R9, 3addfdc |
| hold, top with tile views, fast | no negative slack | +0.067 ns func, +0.004 ns shift | R9, 3addfdc |
| DRC and LVS, tile and top | no marker, pins match | 0 markers and LVS passes at both levels | R8, R9, 3addfdc |
| static IR drop, tile and top added | at most 3% per rail | VDD 0.33%, VSS 0.15% | R8, R9, 3addfdc |
| clock insertion, flat, slow | at most 3.0 ns die, 1.5 ns tile | 2.692 ns, 1.216 ns | R10, 3addfdc |
| clock spread, flat | 0.25 ns in a tile, 0.15 ns between tiles | 0.160 ns, 0.045 ns (slow) | R10, 3addfdc |
| scan shift 25 MHz, every chain | every chain traced, `tx_code` and `tx_fire` at 0 | 12 chains pass on the routed top | `make scan-shift-sim`, 3addfdc |
| no unknown control output after reset | four-state simulation passes | passes | `make fourstate-sim`, 8d0db63 |

Sign-off times every path with the extracted parasitics of its own level
and the kit's Liberty views of the SRAMs at each corner. Flat timing reads
both levels' netlists and parasitics together. The top's own timing reads
the tile's Liberty models, which are estimates of the tile's layout.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit and its SRAMs in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | lock, testbench, mutants and coverage at both levels (the CI test command) |
| `make ci` | `make test`, the four-state simulation, both levels through placement, the early sign-off runs and the floorplan check |
| `make mbf_tile-place`, `make vryheid_mbf-place` | one level through placement, stage by stage |
| `make mbf_tile-views` | the tile's LEF abstract and Liberty models for the top, one corner per session |
| `make signoff` | both levels to GDS, the sign-off runs of both, then the scan shift and four-state simulations, flat timing and the own checks |
| `make flat-timing` | flat timing of both levels in both modes at both corners, with the tile port groups |
| `make own-checks` | tile utilization, channel widths, clock insertion and spread, and the summed IR drop |
| `make handoff` | the hand-off views of both levels in `build/handoff`, after both sign-off runs |
| `make cases` | the test cases from the reference model |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, tile port budgets, design review, verification |
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/lib`) |
| `model/` | reference model and case generator |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages of both levels, flat timing and the own checks (`flow/checks`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records |
