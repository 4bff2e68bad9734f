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

The picture shows the routed die of run R17, drawn from its flat
GDS: the four tiles in a row with their SRAM arrays (purple) in the corners
and their logic (green) in the central band, the north strip with the
profile SRAMs at its centre, and the TopMetal2 supply straps. It is made by
`make vryheid_mbf-flat-image`.

## Status

Both levels give SIGNOFF PASS in their whole recorded sign-off runs: the
element tile in the release run R15 and the top in run R17, which kept the
R15 tile and rebuilt the top on commit 19661c5. The design is **not yet
complete against its own checks**: flat timing, one of the project's own
checks, fails on one tile port budget. `signoff/pending` lists it with two
weaknesses that probes found:

| open item | best figure | cause |
|---|---|---|
| station command budget (`seq_*`, `dly_*`) | 0.665 ns against 0.6 ns (`u_tile1`), 0.634 and 0.613 ns in `u_tile0` and `u_tile3` (R17) | the tile's port buffers for these pins stand up to 638 um inside its north edge, so that wire counts against the top; holding them at their pins gave 0.410 ns (R18), but that tile failed sign-off on two SRAM input slews (fixed in R19, tile SIGNOFF PASS) and missed the tile spread limit, and the top rebuilt on it missed port skew on an unrepeated 1.45 mm clock branch |
| TopMetal2 straps fed at their ends only (probe) | VSS 1.64% against the top's 1.5% share | 3 um straps 7,320 um long; sign-off feeds them along their length, as the integration notes require of the chip grid |
| stricter antenna deck (probe) | three gates inside the tile's south SRAMs at 214.2 to 217.0 against 200 | no credit for a diode that only a higher metal joins; the kit's deck passes |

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
b5d5f0b, and every figure of R17 from commit 19661c5, with the tile of R15.

| target | required | measured | run |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | top testbench `+test=workload` |
| decode latency at zero delay | at most 15 cycles | 13 cycles | top testbench `+test=workload` |
| pass-through latency | exactly 4 cycles | 4 (min and max) | top testbench, every run |
| output bit-exact against the model | every delay setting | all 7 runs pass | top testbench |
| tile sums bit-exact against the model | every run | all 6 runs pass, sum latency 8 cycles | tile testbench, R15 |
| line and branch coverage | 90% each | top 99.4% and 96.7%, tile 100% and 100% | R15 |
| mutants caught | 26 of 30, 14 of 20 in control | top 93.3% and 90%, tile 100% and 80% | R15 |
| tile size (estimate) | about 15,000 cells | 15,480 synthesized, 19,545 routed | R1, R15 |
| top size (estimate) | about 13,000 cells | 8,235 synthesized, 14,854 routed | R1, R17 |
| tile utilization, routed | 51% to 52% | 51.88% (51.06% placed) | R15 |
| die area | at most 2,600,000 um2 tile, 12,840,000 um2 top | 2,565,108 and 12,700,346 um2 | R15, R17 |
| outline | about 4:1 | 7,320 x 1,735.02 um, 4.22:1 | R17 |
| channels between tiles | at most 30 um, plain | 29.76 um, no cells | R17 |
| setup at 103 MHz, slow corner, flat | no negative slack | +1.321 ns | R17 |
| hold, flat, slow and fast corners | no negative slack | +0.236 ns and +0.023 ns | R17 |
| scan shift at 25 MHz, flat, setup and hold | no negative slack | +16.586 ns, +0.023 ns (fast) | R17 |
| tile port budgets, four contexts | every group within budget | **station commands over** (0.665 ns against 0.6 ns); every other group within | R17 |
| tile models against flat timing | within the stated tolerance | every group within, both modes, both corners | R17 |
| setup, tile alone, slow corner | no negative slack | +1.301 ns | R15 |
| hold, tile alone, fast and slow | no negative slack | +0.017 ns and +0.267 ns | R15 |
| setup, top with tile models, slow | no negative slack | +1.517 ns | R17 |
| hold, top with tile models, fast | no negative slack | +0.038 ns in `func` and in `shift` | R17 |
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

## Release 1.0

Release 1.0 is commit b5d5f0b, tagged `v1.0`. It was built once from a
fresh clone with an empty build folder by `make signoff` on 8 threads
in 2 h 2 min (run R15), and `signoff run --release` was then run at both
levels (R16). The run's record is `runs/r15_release.rst`.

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
| `make handoff` | the hand-off set of both levels in `build/handoff`, read back by OpenROAD, KLayout and OpenSTA |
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
