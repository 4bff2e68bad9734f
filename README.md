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

The picture shows the routed die of the release run R26, drawn from its
flat GDS: the four tiles in a row with their SRAM arrays (purple) in the
corners and their logic (green) in the central band, the north strip with the
profile SRAMs at its centre, and the TopMetal2 supply straps. It is made by
`make vryheid_mbf-flat-image`.

## Status

Release 1.1 is signed off. The release run R27 built commit 2b202ef (tag
`v1.1`) from a fresh clone with an empty build folder and an empty HOME by
`make signoff` on 8 threads, in 4 h 12 min, and all eleven parts passed:
both levels at SIGNOFF PASS, flat timing within every slack, budget and
model tolerance, every own check, the simulations, the power groups and the
hand-off set. On R27's build `signoff run --release` gave SIGNOFF PASS at
both levels (section Releases). The record is `runs/r27_release_1_1.rst`.

`signoff/pending` is empty. Its last row, the TopMetal2 straps fed only at
their ends, closed when the probe `make strap-end-probe` on R26's top gave
1.383% on VDD and 1.264% on VSS against the top's 1.5% share (integration
notes, section 11).

Closed in release 1.1 (records: `runs/r20_r23_release_1_1.rst`,
`runs/r24_r26_release_1_1.rst`, `runs/r27_release_1_1.rst`):

- **Station commands within budget.** The tile holds its port buffers at
  their pins, and flat timing of R26 puts the station commands (`seq_*`,
  `dly_*`) at 0.349, 0.385, 0.469 and 0.393 ns of their 0.6 ns budget (tiles
  0 to 3), against 0.634 to 0.665 ns in R17. Every other port group lies
  within its budget too, and every tile model group within its tolerance,
  in both modes at both corners.
- **Clock trees.** The tile's stray registers get their own leaves and slow
  leaves become `sg13g2_buf_8` (spread within a tile 0.171 ns). The top's
  register tree is a binary spine with matched taps, and the south pair
  hangs on a double-width branch down the channel. A routed-top ECO stage
  evens out the strip's earliest leaves and the south pair on the routed
  wires. `make check-clock-tree` passes every row at both corners with at
  least 0.05 ns to its limit; sign-off's port skew is 0.369 ns
  against 0.5 ns.
- **Top hold.** The ECO stage also puts a hold cell before each endpoint
  short of 0.03 ns on the routed wires. Top hold is +0.042 ns at the fast
  corner in both modes (R23: -0.0014 ns).
- **Tile utilization.** The floorplan counts the spare islands and the SRAM
  hold margin and sizes the core for 51.7%: 51.72% routed (R23: 52.08%),
  on a 1,800 x 1,436.40 um outline.
- **Spare cells.** 24 islands in the tile and 20 in the top, listed in the
  integration notes, section 17, from R26's routed databases.
- **Hand-off constraints** come with copies that need no file of the
  sign-off tool, read back in OpenSTA against sign-off's slack.
- **Stricter antenna deck (probe).** On the tile of R26 and on the flat GDS
  of R26's top it finds no gate over its ratio (three gates at 214.2 to
  217.0 against 200 on the R15 tile).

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

Against that spread, R27 leaves 0.128 ns to the station-command budget,
0.069 ns to the strip spread limit and 0.054 ns to the top's own spread
limit. On this one machine, R26 and R27 built the same scripts at 8 threads
and differ by 3 tile cells, 15 top cells and at most 0.008 ns in each
timing and clock-tree figure above (record of R27, section 2).

The RTL is frozen at commit 8d0db63. The table below gives each target
against the measured result, with its run (see `runs/runs.rst`). Every
figure of R27 comes from commit 2b202ef.

| target | required | measured | run |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | top testbench `+test=workload` |
| decode latency at zero delay | at most 15 cycles | 13 cycles | top testbench `+test=workload` |
| pass-through latency | exactly 4 cycles | 4 (min and max) | top testbench, every run |
| output bit-exact against the model | every delay setting | all 7 runs pass | top testbench |
| tile sums bit-exact against the model | every run | all 6 runs pass, sum latency 8 cycles | tile testbench, R26 |
| line and branch coverage | 90% each | top 99.4% and 96.7%, tile 100% and 100% | R27 |
| mutants caught | 26 of 30, 14 of 20 in control | top 93.3% and 90%, tile 100% and 80% | R27 |
| tile size (estimate) | about 15,000 cells | 15,476 synthesized, 19,853 placed | R27 |
| top size (estimate) | about 13,000 cells | 8,235 synthesized, 14,803 placed | R27 |
| tile utilization, routed | 51% to 52% | 51.72% (sign-off) | R27 |
| die area | at most 2,600,000 um2 tile, 12,840,000 um2 top | 2,585,520 and 12,783,355 um2 | R27 |
| outline | about 4:1 | 7,320 x 1,746.36 um, 4.19:1 | R27 |
| channels between tiles | at most 30 um, plain | 29.76 um, no cells | R27 |
| setup at 103 MHz, slow corner, flat | no negative slack | +1.320 ns | R27 |
| hold, flat, slow and fast corners | no negative slack | +0.149 ns and +0.043 ns | R27 |
| scan shift at 25 MHz, flat, setup and hold | no negative slack | +16.656 ns, +0.043 ns (fast) | R27 |
| tile port budgets, four contexts | every group within budget | every group within; station commands 0.472 ns against 0.6 ns at worst | R27 |
| tile models against flat timing | within the stated tolerance | every group within, both modes, both corners | R27 |
| setup, tile alone, slow corner | no negative slack | +1.302 ns | R27 |
| hold, tile alone, fast | no negative slack | +0.070 ns | R27 |
| setup, top with tile models, slow | no negative slack | +1.463 ns | R27 |
| hold, top with tile models, fast | no negative slack | +0.043 ns in `func` and in `shift` | R27 |
| DRC and LVS, tile and top | no marker, pins match | 0 markers and LVS passes at both levels | R27 |
| static IR drop, tile and top added | at most 3% per rail | VDD 0.137%, VSS 0.242%, with the straps fed along their length | R27 |
| clock insertion, flat, slow | at most 3.0 ns die, 1.5 ns tile | 2.833 ns, 1.318 ns | R27 |
| clock spread, flat, slow | 0.25 ns in a tile, 0.15 ns between tiles, 0.35 ns in the north strip | 0.174 ns, 0.052 ns, 0.281 ns | R27 |
| south pair to the tiles' registers, flat | at most 0.25 ns | 0.093 ns slow, 0.107 ns fast | R27 |
| scan shift 25 MHz, every chain | every chain traced, `tx_code` and `tx_fire` at 0 | 12 chains pass on the routed top, all 985 shift cycles | R27 |
| no unknown control output after reset | four-state simulation passes | passes | R27 |

Sign-off times every path with the extracted parasitics of its own level
and the kit's Liberty views of the SRAMs at each corner. Flat timing reads
both levels' netlists and parasitics together. The top's own timing reads
the tile's Liberty models, which are models of the tile's layout.

## Releases

Release 1.1 is commit 2b202ef, tagged `v1.1`. Its layout is that of run
R27: `make signoff NUM_THREADS=8` on that very commit from a fresh clone
with an empty build folder and an empty HOME, 15,142 s (4 h 12 min) on one
machine of 15 cores, all eleven parts passing. On R27's build, at commit
2b202ef with the figures that R27 recorded, `signoff run --release` gave
`SIGNOFF PASS mbf_tile: 29 passed` and `SIGNOFF PASS vryheid_mbf: 30 passed`. The run's record is
`runs/r27_release_1_1.rst`; the later commit that holds it changes records,
documents, `runs/signoff.csv`, `signoff/pending` and adds the strap-end
probe, and no build step.

An earlier build of the same scripts, R26 on commit aeb0f60, passed nine of
the eleven parts: top sign-off failed on two stale pending rows and the
hand-off read-back on warnings for unconnected spare outputs, both fixed in
2b202ef (record `runs/r24_r26_release_1_1.rst`).

Release 1.0 is commit b5d5f0b, tagged `v1.0`. It was built once from a
fresh clone with an empty build folder by `make signoff` on 8 threads
in 2 h 2 min (run R15), and `signoff run --release` was then run at both
levels (R16). It is recorded as not signed off: flat timing put the station commands over their budget. The
run's record is `runs/r15_release.rst`.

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
| `make ci` | `make test`, the four-state simulation, both levels through placement, the early sign-off runs and the floorplan checks of both levels |
| `make mbf_tile-place`, `make vryheid_mbf-place` | one level through placement, stage by stage |
| `make mbf_tile-views` | the tile's LEF abstract and Liberty models, one corner per session, from the tile's sign-off parasitics |
| `make signoff` | every part below in turn, each even after a failure, ending with a summary in `build/signoff_summary.txt` |
| `make flat-timing` | flat timing of both levels in both modes at both corners, the tile port groups, and the tile models against flat timing |
| `make own-checks` | tile utilization, channel widths, clock insertion and spread, and the summed IR drop |
| `make power-groups` | flat power by group of cells at the slow and typical corners |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with constraint copies that need no sign-off file, read back by OpenROAD, KLayout and OpenSTA |
| `make strap-end-probe` | probe, not sign-off: sign-off's `power` and `ir` checks on the routed top with its TopMetal2 straps fed only at their ends, in `build/probe_ir` |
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
