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

The picture shows the routed top (run R6): the four tile abstracts in a row,
the profile SRAMs at the centre of the north strip, the stations above their
tiles and the output stage at the east end. It is made by
`make vryheid_mbf-image` and reduced to 1,200 pixels with ImageMagick.

## Status

The design is **not signed off**. The element tile is routed and its whole
sign-off run gives SIGNOFF PASS (run R5, recorded in `runs/signoff.csv`). The top is routed with no router or antenna
violation (run R6, the flow's own timing), but its whole sign-off run had not
finished, and there is no flat timing across both levels yet. Every open item is listed in
`signoff/pending`.

The table below gives each target against the measured result, with the run
(see `runs/runs.rst`) and the commit that made it.

| target | required | measured | run, commit |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | testbench `+test=workload`, 8d0db63 |
| decode latency at zero delay | at most 15 cycles | 13 cycles | testbench `+test=workload`, 8d0db63 |
| pass-through latency | exactly 4 cycles | 4 (min and max) | testbench, every run, 8d0db63 |
| output bit-exact against the model | every delay setting | all 7 runs pass | testbench, 8d0db63 |
| tile size (estimate) | about 15,000 cells | 15,480 cells | R1, 7fcc785 |
| top size (estimate) | about 13,000 cells | 8,235 synthesized, 12,197 placed | R1, R4, c44e6c5 |
| tile utilization | 52% | 52.75% | R2, 3ab1442 |
| channel between tiles | at most 30 um | 29.76 um | R4, c44e6c5 |
| outline | about 4:1 | 7,320 x 1,690 um, 4.33:1 | R4, c44e6c5 |
| setup at 103 MHz, slow corner, tile | no negative slack | +1.408 ns placed, ideal clock | R2, 3ab1442 |
| setup at 103 MHz, slow corner, top | no negative slack | +1.184 ns placed, ideal clock | R4, c44e6c5 |
| setup at 103 MHz, slow corner, routed tile | no negative slack | +1.222 ns | R5, 5c457b8 |
| hold, routed tile, fast and slow corners | no negative slack | +0.047 ns and +0.263 ns | R5, 5c457b8 |
| scan shift 40 ns, routed tile | no negative slack | +19.80 ns setup, +0.047 ns hold | R5, 5c457b8 |
| DRC and LVS, routed tile | no marker, pins match | 0 markers, LVS passes | R5, 5c457b8 |
| static IR drop, tile share | at most 1.5% | 0.08% | R5, 5c457b8 |
| setup, routed top, slow corner | no negative slack | +0.957 ns (flow's own extraction, estimate) | R6, this commit |
| hold, routed top, fast corner | no negative slack | +0.051 ns (flow's own extraction, estimate) | R6, this commit |
| scan shift 25 MHz, every chain | passes | 12 chains pass on the placed top and routed tile | `make scan-shift-sim`, 71412e8 |
| static IR drop, both levels added | at most 3% per rail | top share not yet measured | open |
| flat timing across both levels | every target, both modes | not yet run | open |

The placed timing is with scan flops, 5% OCV and the 300 ps setup
uncertainty, but ideal clocks and estimated wires, so it is an estimate.
The SRAM timing comes from the kit's Liberty views at each corner.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 and GNU make, with the IHP SG13G2 kit and its SRAMs in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | testbench, mutants and the lock check at both levels (the CI test command) |
| `make ci` | `make test`, both levels through placement, the early sign-off runs and the floorplan check |
| `make mbf_tile-place`, `make vryheid_mbf-place` | one level through placement, stage by stage |
| `make mbf_tile-views` | the tile's LEF abstract and Liberty models for the top |
| `make signoff` | both levels to GDS, the sign-off runs of both, the scan shift, four-state and flat timing runs |
| `make cases` | the test cases from the reference model |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/lib`) |
| `model/` | reference model and case generator |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records |
