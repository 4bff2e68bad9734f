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

Release 1.2 is commit 6e96bca, signed off by run R31: one `make signoff
NUM_THREADS=8` from a fresh clone with an empty build folder and an empty
HOME, which built the base of both levels and the `GROUP_DONE` change on the
routed top, and passed all twelve parts, the changed top's `frozen` check
included. `signoff run --release` then passed at both levels on that build.
The record is `runs/r31_release_1_2.rst`.

Since release 1.2, neither the design nor its layout has changed:

- `make flat-timing` holds the reset group's setup, the one case outside
  the tolerance of the tile models against flat timing, to a bound of its
  own per mode and corner (specification, section 11.3). Run R32 rebuilt
  release 1.2's layout, with every GDS checksum equal to R31's, and passed
  it at commit c73b401 (record `runs/r32_reset_bounds.rst`).
- The specification (sections 2, 3.3, 4.2, 4.5, 6.1) and the interface
  notes (sections 4 to 6) state the `pclk` range, the clocks during reset,
  the cycles from which a trigger or strobe is seen, repeated strobe
  errors, a swap pending across idle time, the APB completion bound and
  what `MASK` leaves out.

What changed after release 1.1, with the records of its design in
`runs/r28_r30_group_done.rst`:

- **`STATUS[10] GROUP_DONE`** (specification, section 4.6). A sticky flag,
  set when firing 3 of a group ends and cleared by writing 1, made as a
  metal-only change on the routed top. The RTL and tests of release 1.1
  stay in `rtl/`, `tb/`, `model/` and `tests/`, so that `make` rebuilds the
  base. `eco/group_done.patch` holds the changed RTL, reference model, case
  generator and top testbench, and `make eco-source` applies it to a copy in
  `build/eco/src`. The changed top's bench passes all eight runs, the new
  run `groupdone` among them.
- **The ECO stage.** `eco/group_done.tcl` wires the flag from 11 spare cells
  in the islands 6 to 9 of the routed top, routes only the touched and new
  nets on Metal2 to TopMetal1, and adds, removes, resizes and moves no cell.
  The changed top has its own sign-off configuration,
  `signoff/vryheid_mbf_eco.toml`, with the locked limits and a `[frozen]`
  table against the base.
- **A repeatable base.** Mirroring is decided in a fresh one-thread session,
  because OpenROAD's `optimize_mirroring` visits nets in an order set by
  heap addresses, and the GDS streams carry no time stamps. R28's two clean
  builds, and R31, gave the same GDS checksums at both levels.

| stream (SHA-256) | R31 | equals |
|---|---|---|
| `mbf_tile`, base and final | `3eff2345907638ba7016962b180e1bd08de69ec4004db9c1109308472e7c7b0d` | R28, both builds |
| top with tiles, base | `3ae4acc0976344a43ac9710fce4f01a378193568c171f1ed34429bc24f3b5960` | R28, both builds |
| top alone, base | `e12083b879ad5677c8c5f8215de893df8494280bfeb989dee82dd75230e86cd9` | R28, both builds |
| top with tiles, changed | `cc14e55bf3f7fe3bf679a3238f0ce85db96e9ea4fad0d09048ea830108e3b1b7` | R30, on both R28 builds |
| top alone, changed | `667a2a8c0546f955000c1eb7076a1b4b2b8ddf2cbfca68528bdc250ff8197605` | R30, on both R28 builds |

The base is not release 1.1's layout (R27). The mirroring of the fresh
session differs from that of R27's sessions, so the tile has 19,854 placed
cells against 19,853 and the top 14,810 against 14,803, and the figures
below move by up to 0.071 ns in a tile port group (`doc/budgets.rst`).

The table below sets release 1.2 (R31) against release 1.1 (R27). Every
figure of R31 comes from commit 6e96bca. Flat timing and the own checks
read the extraction of R31's sign-off part of the changed top.

| figure | R27 (release 1.1) | R31 (release 1.2) |
|---|---|---|
| tile placed cells; setup slow / hold fast | 19,853; +1.302 / +0.070 ns | 19,854; +1.309 / +0.077 ns |
| top placed cells | 14,803 | 14,810, with 11 spares in use |
| top setup slow / hold fast (sign-off); port skew | +1.463 / +0.043 ns; 0.368 ns | +1.499 / +0.041 ns; 0.357 ns |
| `frozen` | \- | PASS: 0 cells added, removed, resized or moved; 37 nets rerouted |
| `equiv`, `rtl` | PASS | PASS, against the changed RTL and its synthesis |
| flat func slow setup / hold; fast hold | +1.320 / +0.149 / +0.043 ns | +1.327 / +0.145 / +0.041 ns |
| flat shift slow setup | +16.656 ns | +16.386 ns |
| station commands, tiles 0 to 3 (0.6 ns) | 0.348 / 0.393 / 0.472 / 0.394 ns | 0.367 / 0.373 / 0.478 / 0.446 ns |
| top's own spread; north strip; south pair, slow | 0.546; 0.281; 0.093 ns | 0.532; 0.290; 0.079 ns |
| IR drop, tile and top added, VDD / VSS | 0.137% / 0.242% | 0.138% / 0.250% |
| new paths of the change, setup slow / hold fast | \- | +1.889 / +0.404 ns (flow's extraction) |
| power, typical, top / tile | 107.27 / 23.73 mW | 107.29 / 23.73 mW |

The change uses these spare cells, all in islands 6 to 9 beside the status
register and the sequencer. The gates left free in each island are listed
in `doc/integration.rst`, section 17 (`make spare-table RUN=R31`).

| island | cells used | function |
|---|---|---|
| 6 | nand2, nor2 | end of firing 3, which sets the flag |
| 7 | nand2, nor2, mux2 | hold, clear by write or core reset, next state |
| 8 | flop, nand2, nor2, mux2 | the flag, and its read into read data bit 10 |
| 9 | nand2, mux2 | the write of 1 that clears it |

Open:

- The `GROUP_DONE` flip-flop is on no scan chain. Its untested stuck-at
  faults are bounded at 74, 0.10% of the top level's (specification,
  section 14); no pattern generator was run.
- The tile's bank schedule is checked at its SRAM pins from commit 8e05dc7,
  after release 1.2 (`doc/verification.rst`, section 3.2). That commit
  changes only the tile's testbench, a bank model of the project's own and
  the tile's sign-off configuration; its tile sign-off run on R31's tile
  layout passed. One mutant class, an extra interpolator capture in firings
  0 to 2, changes no port and no bank pin, and stays listed with its reason.
- The profile SRAM pins of the top are not checked against a schedule, and
  the top's sign-off simulates the tiles' banks with the kit's SRAM model.

![Changed top with the used spares marked](doc/images/vryheid_mbf_eco.png)

The picture shows the changed top of R31, with the four islands whose
spares the change uses ringed in red and its new nets in purple. It is
drawn by `eco/picture.py` (`make eco-image`) and reduced with ImageMagick;
`doc/images/vryheid_mbf_eco_spares.png` is the close view of the same
islands. R31's picture is the same file as R30's.

The RTL is frozen at commit 8d0db63, and the one RTL change since then is
the `GROUP_DONE` patch. The table below gives each target against its
measured result in release 1.2 (see `runs/runs.rst`). Every figure of R31
comes from commit 6e96bca, and the one figure of R32, a rebuild of the same
layout, from commit c73b401.

| target | required | measured | run |
|---|---|---|---|
| word interval in firing 3 | 4 cycles | 4 cycles | top testbench `+test=workload`, R31 |
| decode latency at zero delay | at most 15 cycles | 13 cycles | top testbench `+test=workload`, R31 |
| pass-through latency | exactly 4 cycles | 4 (min and max) | top testbench, every run, R31 |
| output bit-exact against the model | every delay setting | all 8 runs pass | top testbench of the changed RTL, R31 |
| tile sums bit-exact against the model | every run | all 6 runs pass, sum latency 8 cycles | tile testbench, R31 |
| line and branch coverage | 90% each | top 99.4% and 96.7% (changed RTL), tile 100% and 100% | R31 |
| mutants caught | 26 of 30, 14 of 20 in control | top 93.3% and 90%, tile 100% and 80% (100% and 100% with the bank check of commit 8e05dc7) | R31 |
| tile size (estimate) | about 15,000 cells | 15,476 synthesized, 19,854 placed | R31 |
| top size (estimate) | about 13,000 cells | 8,261 synthesized from the changed RTL, 14,810 placed | R31 |
| tile utilization, routed | 51% to 52% | 51.72% (sign-off) | R31 |
| die area | at most 2,600,000 um2 tile, 12,840,000 um2 top | 2,585,520 and 12,783,355 um2 | R31 |
| outline | about 4:1 | 7,320 x 1,746.36 um, 4.19:1 | R31 |
| channels between tiles | at most 30 um, plain | 29.76 um, no cells | R31 |
| setup at 103 MHz, slow corner, flat | no negative slack | +1.327 ns | R31 |
| hold, flat, slow and fast corners | no negative slack | +0.145 ns and +0.041 ns | R31 |
| scan shift at 25 MHz, flat, setup and hold | no negative slack | +16.386 ns, +0.041 ns (fast) | R31 |
| tile port budgets, four contexts | every group within budget | every group within; station commands 0.478 ns against 0.6 ns at worst | R31 |
| tile models against flat timing | within the stated tolerance; the reset group's setup within its own bound | every group within; reset setup -3.379 ns (bound 3.50) in `func` and +1.237 ns (bound 1.40) in `shift`, slow corner | R32 |
| setup, tile alone, slow corner | no negative slack | +1.309 ns | R31 |
| hold, tile alone, fast | no negative slack | +0.077 ns | R31 |
| setup, top with tile models, slow | no negative slack | +1.499 ns | R31 |
| hold, top with tile models, fast | no negative slack | +0.041 ns in `func` and in `shift` | R31 |
| metal-only change | no cell added, removed, resized or moved | `frozen` PASS, 0 of each, 37 nets rerouted, TopMetal2 unchanged | R31 |
| DRC and LVS, tile and top | no marker, pins match | 0 markers and LVS passes at both levels | R31 |
| static IR drop, tile and top added | at most 3% per rail | VDD 0.138%, VSS 0.250%, with the straps fed along their length | R31 |
| clock insertion, flat, slow | at most 3.0 ns die, 1.5 ns tile | 2.844 ns, 1.318 ns | R31 |
| clock spread, flat, slow | 0.25 ns in a tile, 0.15 ns between tiles, 0.35 ns in the north strip | 0.171 ns, 0.045 ns, 0.290 ns | R31 |
| south pair to the tiles' registers, flat | at most 0.25 ns | 0.079 ns slow, 0.105 ns fast | R31 |
| scan shift 25 MHz, every chain | every chain traced, `tx_code` and `tx_fire` at 0 | 12 chains pass on the routed changed top, all 985 shift cycles | R31 |
| no unknown control output after reset | four-state simulation passes | passes, on the changed RTL | R31 |

Sign-off times every path with the extracted parasitics of its own level
and the kit's Liberty views of the SRAMs at each corner. Flat timing reads
both levels' netlists and parasitics together. The top's own timing reads
the tile's Liberty models, which are models of the tile's layout.


## Releases

Releases are named by their commit. The repository carries no tags.

Release 1.2 is commit 6e96bca. Its layout is that of run R31: `make signoff
NUM_THREADS=8` on that very commit from a fresh clone with an empty build
folder and an empty HOME, 17,774 s (4 h 56 min) on one machine of 15 cores, all twelve
parts passing. It builds the base of both levels from the release 1.1 RTL
and wires the `GROUP_DONE` change on the routed top with `eco/group_done.tcl`.
On R31's build, at commit 6e96bca, `signoff run --release` gave `SIGNOFF
PASS mbf_tile: 29 passed` and `SIGNOFF PASS vryheid_mbf_eco: 31 passed`,
`frozen` included. The run's record is `runs/r31_release_1_2.rst`. The
stricter antenna deck found no gate over its ratio in R31's changed flat
GDS.

Release 1.1 is commit 2b202ef. Its layout is that of run R27: `make signoff
NUM_THREADS=8` on that very commit from a fresh clone with an empty build
folder and an empty HOME, 15,142 s (4 h 12 min) on one machine of 15 cores,
all eleven parts passing. On R27's build, at commit 2b202ef with the figures
that R27 recorded, `signoff run --release` gave `SIGNOFF PASS mbf_tile: 29
passed` and `SIGNOFF PASS vryheid_mbf: 30 passed`. The run's record is
`runs/r27_release_1_1.rst`. The stricter antenna deck found no gate over its
ratio in R27's flat GDS. Release 1.1 stays buildable at its commit, whose
`make signoff` gives R27's layout up to the run-to-run difference that
R28 traced, the mirroring order of its clock tree stage.

An earlier build of the same scripts, R26 on commit aeb0f60, passed nine of
the eleven parts: top sign-off failed on two stale pending rows and the
hand-off read-back on warnings for unconnected spare outputs, both fixed in
2b202ef (record `runs/r24_r26_release_1_1.rst`).

Release 1.0 is commit b5d5f0b. It was built once from a fresh clone with an
empty build folder by `make signoff` on 8 threads in 2 h 2 min (run R15),
and `signoff run --release` was then run at both levels (R16). It is
recorded as not signed off: flat timing put the station commands over their
budget. The run's record is `runs/r15_release.rst`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick for the reduced
pictures, Python 3, GNU make and GNU patch, with the IHP SG13G2 kit and its SRAMs in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | lock and testbench at both levels, mutants and coverage of the tile and of the changed top (the CI test command) |
| `make ci` | `make test`, the four-state simulation, both levels through placement, the early sign-off runs and the floorplan checks of both levels |
| `make mbf_tile-place`, `make vryheid_mbf-place` | one level through placement, stage by stage |
| `make mbf_tile-views` | the tile's LEF abstract and Liberty models, one corner per session, from the tile's sign-off parasitics |
| `make signoff` | every part below in turn, each even after a failure, ending with a summary in `build/signoff_summary.txt` |
| `make eco-source` | the frozen RTL and tests with `eco/group_done.patch` applied, in `build/eco/src`, with their cases written again |
| `make eco-layout`, `make eco-gds`, `make eco-image` | the `GROUP_DONE` change wired on the routed top from its spares, its streams and its picture, in `build/eco` |
| `make eco-signoff` | sign-off of the changed top (`signoff/vryheid_mbf_eco.toml`), with the synthesis of the changed RTL for its equivalence proof |
| `make flat-timing` | flat timing of both levels in both modes at both corners, the tile port groups, and the tile models against flat timing |
| `make own-checks` | tile utilization, channel widths, clock insertion and spread, and the summed IR drop |
| `make power-groups` | flat power by group of cells at the slow and typical corners |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with constraint copies that need no sign-off file, read back by OpenROAD, KLayout and OpenSTA |
| `make strap-end-probe` | probe, not sign-off: sign-off's `power` and `ir` checks on the routed top with its TopMetal2 straps fed only at their ends, in `build/probe_ir` |
| `make spare-table RUN=Rnn` | the spare cell tables of the integration notes, from the routed tile and the changed top of run `Rnn` |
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
| `eco/` | the `GROUP_DONE` change: its patch, layout script, design file, make stages and picture script |
| `runs/` | run table, records and report excerpts |
