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

![Routed die, flat](doc/images/vryheid_mbf_flat.png)

The picture shows the routed die of the release run R23, drawn from its
flat GDS: the four tiles in a row with their SRAM arrays (purple) in the
corners and their logic (green) in the central band, the north strip with the
profile SRAMs at its centre, and the TopMetal2 supply straps. It is made by
`make vryheid_mbf-flat-image`.

## Status

The design is **not signed off**. The release run R23 (commit b092a18,
`make signoff` from a fresh clone) gave SIGNOFF PASS for the element tile,
and `signoff run --release` passed at the tile too. The top's sign-off run of
R23 failed hold by 1.4 ps at one tile input, and the rest of R23 (flat timing,
the own checks, power groups and hand-off) had not finished when this was
written. The last whole top sign-off that passed is R17 (commit 19661c5, on
the R15 tile). `signoff/pending` lists what is open:

| open item | best figure | cause |
|---|---|---|
| top hold, fast corner (`u_station0/seq_tx_code[1]` into `u_tile0`) | -0.0014 ns in `func` and `shift` (R23) | the routed repair stage saw more than its 0.05 ns margin there; the margin was lost after its incremental route or at sign-off's lower RC |
| tile utilization | 52.08% against 51.0% to 52.0% (R23) | spare islands and the 0.15 ns SRAM hold margin added about 0.2 points; the core was not grown |
| station command budget (`seq_*`, `dly_*`) | 0.665 ns against 0.6 ns (R17); 0.410 ns with the port buffers at their pins (R18) | R23 holds the port buffers at their pins, but its flat timing had not finished |
| stricter antenna deck (probe) | three gates at 214.2 to 217.0 against 200 (R15 tile), none on the R18 tile | no credit for a diode that only a higher metal joins; the kit's deck passes; the probe of R23's tile had not finished |
| TopMetal2 straps fed at their ends only (probe) | VSS 1.64% against the top's 1.5% share | 3 um straps 7,320 um long; sign-off feeds them along their length, as the integration notes require of the chip grid |

Since R17 the tile holds its port buffers at their pins, buffers SRAM
inputs driven by logic gates, and gives the tree builder's stray registers
and slow leaves their own fix (tile spread 0.167 ns on the flow's
extraction, R21). The top's register tree is now built by the flow as a
binary spine with matched taps, and the south pair hangs on a double-width
branch down the channel (sign-off port skew 0.162 ns against 0.5 ns in R22,
0.460 ns in a clean build of commit 4df96e2). Both levels carry spare
islands, and the hand-off constraints come with copies that need no file of
the sign-off tool. Records: `runs/r20_r23_release_1_1.rst`.

The figures below come from runs on one machine. A clean build of commit
4df96e2 on a second machine, with the same scripts and thread count, moved
these figures against R15 and R17:

| figure | R15 or R17 | clean build of 4df96e2 |
|---|---|---|
| tile setup, slow / hold, fast | +1.301 / +0.017 ns | +1.296 / +0.014 ns |
| top setup, slow / hold, fast | +1.517 / +0.038 ns | +1.555 / +0.043 ns |
| flat func slow setup / hold; fast hold | +1.321 / +0.236 / +0.023 ns | +1.314 / +0.226 / +0.020 ns |
| station commands, worst tile | 0.665 ns | 0.696 ns |
| top's own clock spread, slow | 0.568 ns | 0.614 ns |
| north strip spread, slow | 0.345 ns | 0.390 ns |

Closed since release 1.0: the top's hold in `shift` (the `trigger`
synchronizer missed by 0.014 ns in R15; the top now repairs hold under the
shift constraints too), and the tile models' agreement with flat timing
(their setup and hold constraints are now tables over the clock and data
slews, and every group lies within the stated tolerance in both modes at both
corners). Closed in release 1.0: the tile's core is sized for the routed tile
(51.88% routed, 51.06% placed), the over-repaired hold on the tile sums is
gone, one tile model per corner serves both modes, the top's own clock
spread is held to stated limits, and the hand-off set is read back by the
tools that use it. The RTL is frozen at commit 8d0db63.

The table below gives each target against the measured result, with its run
(see `runs/runs.rst`). Every figure of R15 and R16 comes from commit
b5d5f0b, every figure of R17 from commit 19661c5 with the tile of R15, and
every figure of R23 from commit b092a18. The figures of R15 and R17 are of
the earlier layout and stand until R23's flat timing is recorded.

| target | required | measured | run |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | top testbench `+test=workload` |
| decode latency at zero delay | at most 15 cycles | 13 cycles | top testbench `+test=workload` |
| pass-through latency | exactly 4 cycles | 4 (min and max) | top testbench, every run |
| output bit-exact against the model | every delay setting | all 7 runs pass | top testbench |
| tile sums bit-exact against the model | every run | all 6 runs pass, sum latency 8 cycles | tile testbench, R15 |
| line and branch coverage | 90% each | top 99.4% and 96.7%, tile 100% and 100% | R15 |
| mutants caught | 26 of 30, 14 of 20 in control | top 93.3% and 90%, tile 100% and 80% | R15 |
| tile size (estimate) | about 15,000 cells | 15,476 synthesized, 19,766 routed | R23 |
| top size (estimate) | about 13,000 cells | 8,235 synthesized, 14,854 routed | R1, R17 |
| tile utilization, routed | 51% to 52% | **52.08%** (sign-off) | R23 |
| die area | at most 2,600,000 um2 tile, 12,840,000 um2 top | 2,565,108 and 12,700,346 um2 | R15, R17 |
| outline | about 4:1 | 7,320 x 1,735.02 um, 4.22:1 | R17 |
| channels between tiles | at most 30 um, plain | 29.76 um, no cells | R17 |
| setup at 103 MHz, slow corner, flat | no negative slack | +1.321 ns | R17 |
| hold, flat, slow and fast corners | no negative slack | +0.236 ns and +0.023 ns | R17 |
| scan shift at 25 MHz, flat, setup and hold | no negative slack | +16.586 ns, +0.023 ns (fast) | R17 |
| tile port budgets, four contexts | every group within budget | **station commands over** (0.665 ns against 0.6 ns); every other group within | R17 |
| tile models against flat timing | within the stated tolerance | every group within, both modes, both corners | R17 |
| setup, tile alone, slow corner | no negative slack | +1.331 ns | R23 |
| hold, tile alone, fast | no negative slack | +0.076 ns | R23 |
| setup, top with tile models, slow | no negative slack | +1.517 ns | R17 |
| hold, top with tile models, fast | no negative slack | **-0.0014 ns** in `func` and in `shift` (R23); +0.038 ns in R17 | R23, R17 |
| DRC and LVS, tile and top | no marker, pins match | 0 markers and LVS passes at both levels | R15, R17 |
| static IR drop, tile and top added | at most 3% per rail | VDD 0.128%, VSS 0.156%, with the straps fed along their length | R17 |
| clock insertion, flat, slow | at most 3.0 ns die, 1.5 ns tile | 2.796 ns, 1.331 ns | R17 |
| clock spread, flat, slow | 0.25 ns in a tile, 0.15 ns between tiles, 0.35 ns in the north strip | 0.234 ns, 0.052 ns, 0.345 ns | R17 |
| scan shift 25 MHz, every chain | every chain traced, `tx_code` and `tx_fire` at 0 | 12 chains pass on the routed top | R17 |
| no unknown control output after reset | four-state simulation passes | passes | R17 |

Sign-off times every path with the extracted parasitics of its own level
and the kit's Liberty views of the SRAMs at each corner. Flat timing reads
both levels' netlists and parasitics together. The top's own timing reads
the tile's Liberty models, which are models of the tile's layout.

## Releases

Release 1.0 is commit b5d5f0b, tagged `v1.0`. It was built once from a
fresh clone with an empty build folder by `make signoff` on 8 threads
in 2 h 2 min (run R15), and `signoff run --release` was then run at both
levels (R16). The run's record is `runs/r15_release.rst`.

Release 1.1 is not tagged. Its run R23 on commit b092a18 had built and
signed off the tile and was in the top's sign-off run, with the top's hold
failed by 1.4 ps, when this was written (`runs/r20_r23_release_1_1.rst`).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick for the reduced
pictures, Python 3 and GNU make, with the IHP SG13G2 kit and its SRAMs in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | lock, testbench, mutants and coverage at both levels (the CI test command) |
| `make ci` | `make test`, the four-state simulation, both levels through placement, the early sign-off runs and the floorplan check |
| `make mbf_tile-place`, `make vryheid_mbf-place` | one level through placement, stage by stage |
| `make mbf_tile-views` | the tile's LEF abstract and Liberty models, one corner per session, from the tile's sign-off parasitics |
| `make signoff` | every part below in turn, each even after a failure, ending with a summary in `build/signoff_summary.txt` |
| `make flat-timing` | flat timing of both levels in both modes at both corners, the tile port groups, and the tile models against flat timing |
| `make own-checks` | tile utilization, channel widths, clock insertion and spread, and the summed IR drop |
| `make power-groups` | flat power by group of cells at the slow and typical corners |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with constraint copies that need no sign-off file, read back by OpenROAD, KLayout and OpenSTA |
| `make spare-table RUN=Rnn` | the spare cell tables of the integration notes, from the routed databases of run `Rnn` |
| `make cases` | the test cases from the reference model |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, hand-off set, tile port budgets, design review, verification |
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/lib`) |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbenches of both levels, their generated cases, the scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages of both levels, flat and model timing, the own checks (`flow/checks`) and the hand-off checks (`flow/handoff`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, records and report excerpts |
