# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed.png" alt="Routed block" width="560">

The picture shows the routed block of run `route-14` (west on the left, supply nets hidden).
Cells are coloured by unit: lanes green, phasor rotator yellow, result store cyan, corner-turn
writer magenta, reader red, codebook dark green, control and frame control purple, and the spare
cells blue. Other logic is grey. The codebook SRAMs sit against the north edge and the
corner-turn banks in two rows in the east, with the bank data registers in the channels between
facing banks.

## Release 1.4: SIGNOFF PASS

Release 1.4 is commit 77b9c8e. Its run `route-14` is one uninterrupted `make signoff` of that
commit from a clean clone (build/ an empty link under /var/cache, HOME empty, 8 threads):
1 h 51 min, 22.9 GB peak, exit status 0. `signoff run --record` read SIGNOFF PASS (28 passed, the
rest not applicable), `signoff run --release` on the same build read SIGNOFF PASS (29 passed), and the
project's own 17 steps passed. `signoff lock` reads LOCK PASS, and `signoff/pending` is empty.
The record is `runs/route_13.rst`; the figures are in `runs/signoff.csv`.

Release 1.4 adds two things to release 1.3 (commit 0474a9d, `route-12`). The RTL, the limits and
the testbench are those of release 1.1.

- Spare cells for changes of the metal and via layers alone: 42 groups of two scan flip-flops
  and nine gates, 504 cells or 1.0% of the placed cells, tied low by a `TIELOx1` in each group,
  FIRM from detailed placement on and off the scan chains (`flow/spares.tcl`, the
  specification's spare cells section). Every standard cell lies within 20 um of a group (17.9 um
  at most). The spare flip-flops are clocked from the leaf of their nearest working flip-flop,
  because sign-off fails a register that no clock reaches.
- Hand-off views that are proven. The LEF and four Liberty views (functional and scan shift, SS
  and FF) are committed in `views/`, and `[[rebuilt]]` makes every sign-off run compare them with
  the views that it builds. The Liberty views agree with the block's flat timing within 4.0 ps
  for setup, hold and the latest clock to output, in both modes at both corners
  (`scripts/check_view_timing.tcl`). The earliest clock to output is later in the views by up to
  26 ps at SS, which the integration notes give as hold margin. The LEF matches the GDS in size,
  pins and labels, and the GDS has no metal on a reserved M7 track (`scripts/check_abstract.py`).
  A chip-level routing trial from the abstract alone (`scripts/chip_trial.tcl`) routes every
  signal pin and a cascade wire on each of the 1,152 reserved M7 tracks with no overflow and 0
  markers. On the release's abstract three wires went round the block's edge. With the M7 walls
  drawn as strips on the block's own tracks (commit 4d79e9e, after the release run) all 1,152
  cross straight, at 39 to 45 ps each at SS. That abstract is the one in `views/`. Its views
  stage was run again on the layout of `route-14` (`route-14-views`), where the sign-off's
  `rebuilt` check, the views read-back, the abstract check and the trial passed, but no whole
  `make signoff` of that commit was run.

| Figure | `route-12`, release 1.3 | `route-14`, release 1.4 |
|---|---|---|
| Spare cells | none | 504 in 42 groups, 1.0% of the placed cells |
| Placed cells | 49,917 | 50,421 |
| Utilization | 54.5% | 54.8% |
| Setup at SS | +38.0 ps | +35.8 ps |
| Hold at FF, func and shift (flow margin 10 ps) | +11.3, +11.3 ps | +11.0, +11.0 ps |
| Clock-path pins over 60 ps, SS, TT, FF | 0, 0, 0 (worst 51.4 ps) | 0, 0, 0 (worst 55.5 ps) |
| Skew among flip-flops at SS (aim 45.5 ps) | 28.4 ps | 31.9 ps (23.5 ps at FF, sign-off's figure 25.1 ps) |
| Hold buffers: tree step, global route, ECO (aim about 1,700) | 565, 356, 6 (927) | 563, 340, 20 (923) |
| Power on the sustained workload | 74.96 mW, clock network 3.99 mW | 75.04 mW, clock network 4.03 mW |
| Spares' share of the power at TT | | 0.063 mW in the flip-flops' clock pins at most, 0.6 uW of leakage, 0.1 nW of it in the tie cells |
| Detailed routing, ECO at 8 threads | 34 min, 24 min (1 round) | 30 min, 36 min (2 rounds) |
| `make signoff` | 1 h 34 min | 1 h 51 min |

Every limit of release 1.3 still holds, and every aim but power. The power is 75.04 mW, over
the aim of under 75.0 mW, which release 1.3 met by 0.05 mW. Of the rise of 0.08 mW, up to 0.063
mW is in the spare flip-flops' clock pins (`check_spares.tcl`, every leaf gate taken as open).
The rest was not broken down.

Release 1.3 (commit 0474a9d, `route-12`) rebuilt the clock tree gated at the leaves from the
causes in `runs/tree_diagnosis.rst`, and release 1.2 (commit c698e86, `route-11`) was its first
signed-off form. Their trials and clean runs are in `runs/route_7.rst`. Release 1.1 is commit
60166b0 (`route-6`, `runs/route_6.rst`).

## Targets

Every figure below comes from `route-14` (`runs/route_13.rst`, `runs/signoff.csv`), made by the
flow and RTL of commit 77b9c8e. Slack, drop and power are estimates where they rest on the
typical-only SRAM models: the SRAM arcs are timed through a 10% derate, and the drop and power
carry the specification's SRAM power on top of Liberty's (58.9 mW in the SRAMs, where the
specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +35.8 ps, TNS 0 | yes |
| Setup, shift | slack >= 0 | +2.20 ns at SS | yes |
| Hold at SS | slack >= 0 | +26.9 ps func, +26.9 ps shift | yes |
| Hold at FF | slack >= 0, 10 ps aimed at | +11.0 ps func, +11.0 ps shift | yes |
| Clock-pin slew at TT | <= 60 ps | 32.6 ps | yes |
| Clock-path transition, SDC | <= 60 ps at every corner | 55.5 ps at SS, 48.8 ps at TT, 47.3 ps at FF (every tree pin) | yes |
| Port registers' clock within 5% of the period of the mean | 45.5 ps | 14.6 ps (sign-off's port skew) | yes |
| Electrical (slew, capacitance, port buffers) | Liberty and SDC limits | pass | yes |
| Static IR drop | <= 3% per rail | 1.51% | yes |
| SLVT share | <= 25% of cells | 0.03% of 50,421 cells (`check_cells.tcl`) | yes |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS, routing | clean | clean on the deck's 65 drawn windows, 0 router markers | yes |
| Die area | 30,576 to 30,577 um2 | 30,576.5 um2 (221.184 x 138.24 um) | yes |
| Placed cells | about 50,000 | 50,421 after the tree, repair and ECO, 504 spares among them | |
| Utilization | 52% at the start | 54.8% after routing | |
| Spare cells | about 1%, every cell within 20 um of a group | 1.0%, 17.9 um at most (`check_spares.tcl`) | yes |
| Views against the block's own timing | within 5 ps, or the cause named | within 4.0 ps, the earliest clock to output named (`check_view_timing.tcl`) | yes |

Other figures of the same run: 75.04 mW on the sustained workload (clock network 4.03 mW),
clock insertion 279 ps mean (core_clk) and 288 ps (ctrl_clk) at SS, skew among flip-flops 31.9
ps, 296,052 um of signal wire, 923 hold buffers. Coverage is 100% of lines and branches, and
mutants are caught at 29 of 30 and 19 of 20.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs), the RTL
of every unit (the register arrays recoded as packed arrays so that the sign-off's RTL reader
passes), the constraints for both modes, the flow to GDS with scan, bit slices, the clock tree
gated at the leaves, spare cells, routing and the ECO stage, the power grid (M8 and M9 widened,
`runs/ir_grid.rst`), the hand-off views with their read-back, their comparison with the block's
own timing and with the GDS, and a chip-level routing trial, and the block's sign-off: SIGNOFF
PASS and `signoff run --release` PASS on `route-14`, one clean `make signoff` of commit 77b9c8e.

Open:

- The power aim is missed by 0.04 mW (75.04 mW against 75.0). The spare flip-flops' clock pins
  cost up to 0.063 mW. The leaf gates that stay ICGx8DC and the double-width tree nets are the
  next place to look.
- The Liberty views carry one clock-to-output arc for each output, so their earliest clock to
  output is later than the block's by up to 26.2 ps at SS and 13.1 ps at FF. The integration
  notes give it as hold margin. The views are written with `sta::clear_sta`, an internal OpenSTA
  command, to drop the drivers after their slews are noted.
- No DRC has been run on the block's GDS merged into a top level, and no chip-level timing run
  has used the views.
- Sign-off's deck runs on 65 of the die's 322 windows. The ECO's scan for the one V1 rule that
  failed in `route-10` covers the whole die; no other rule is checked outside those windows.
- The ECO's round routes over the whole die however few the nets.
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- Two mutants survive (a clock-gate enable of the result store and one term of the codebook's
  take). The conditions that keep them harmless are checked in every bench run by
  `scripts/check_survivors.sh`, which the mutant draw cannot run (`doc/test_plan.rst`).

Rebuild cost: `make signoff` of `route-14` took 1 h 51 min at 8 threads: 53 min to the final report (30 min of it in detailed routing), 36 min in the ECO (two rounds), 6 minutes for the views and 15 minutes for the sign-off steps. The memory
peak is 22.9 GB, in the routers, so two routing runs cannot share a 48 GB machine.

RTL freeze: the RTL was frozen at commit 525c7ac. The register arrays were recoded afterwards
for the sign-off's RTL reader (`runs/rtl_arrays.rst`). The frozen outline comes from 6,611 um2 of
synthesized standard cells and 8,730 um2 of SRAMs at 52% utilization and 1.6:1: die 221.184 x
138.24 um (30,576 um2), core 216.864 x 133.92 um inside a 2.16 um margin.

## Using the repository

The tools the project needs are the machine's `signoff` command (the sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants`, the reset, latency and survivor simulations, and `make ci-flow`; it ends with the count of steps that passed and failed |
| `make ci-flow` | synthesis through global placement, the flow's constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | the flow through detailed placement, with a timing report |
| `make eco` | the post-route ECO, writing `6_eco.odb` and `6_eco.gds`. It repairs again, three rounds at most, while hold at any corner in either mode is under the flow's `HOLD_SLACK_MARGIN` |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF, SDC, bit-slice script), read back by `scripts/check_views.tcl` |
| `make views-update` | copies the LEF and the four Liberty views from `build/views` into `views/`, which the sign-off compares with the next build |
| `make signoff` | every stage from a clean build to GDS, the ECO and the views, then `make signoff-checks` |
| `make signoff-checks` | `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF, the spare cells, the views against flat timing and against the GDS, and the chip-level routing trial among them |
| `make picture` | the layout picture of the final database, `doc/images/routed.png`, drawn by `scripts/layout_picture.tcl` from `ODB` into `IMAGE` (without a display it needs `QT_QPA_PLATFORM=offscreen`) |
| `scripts/check_spares.tcl` | the spare cells of `ODB` against `spares.tsv` beside it (`SPARES` replaces it): cell, place, orientation and FIRM status unchanged since detailed placement, `dont_touch` on the gates, inputs tied low, flip-flops on a clock net, outputs open, none on a scan chain, every standard cell within 20 um of a group. It reports the spares' share of the cells and their leakage at TT. Run it through the flow's Makefile |
| `scripts/check_view_timing.tcl` | the Liberty views in `VIEWS_DIR` (`build/views` unless set) against flat timing of `NETLIST` and `SPEF` (the flow's `6_eco.v` and `6_eco.spef` unless set), in both modes at SS and FF, each corner in its own session, with the mode's SDC on the view's ports. It prints every port's setup and hold slack and clock to output by port group, and fails on a difference over 5 ps that it does not list with its cause, on a missing port, arc or file, or on a table it cannot read. Run it through the flow's Makefile |
| `$PYTHON_EXE scripts/check_abstract.py LEF GDS` | the LEF abstract against the GDS, read with KLayout: SIZE against the die outline, every pin (VDD and VSS included) against a GDS pin shape of the same layer and rectangle with its label over it, and every M7 shape of the layout against the reserved tracks. It needs `FLOW_HOME` unless `--layer-map` and `--tech-lef` are given |
| `scripts/chip_trial.tcl` | the chip-level routing trial on the LEF abstract in `BLOCK_LEF` (`build/views/mimo_decoder.lef` unless set): the block fixed in the middle of a die with `CHIP_MARGIN` (20 um, rounded up to a multiple of 0.192 um) on every side, every signal pin joined to a port on its own side and a cascade wire on every free reserved M7 track, routed and extracted, with each cascade wire's delay at SS in `TRIAL_DIR` (`chip_trial` under the flow's reports unless set). It fails on overflow, a router marker, a signal pin without a routed net or a cascade wire off its track over the block. Run it through the flow's Makefile |
| `scripts/check_scan.sh [ODB]` | the scan shift simulation through every chain of `ODB` (the final database unless given) with the chain list beside it. It needs `FLOW_HOME` |
| `scripts/check_survivors.sh [OUT_DIR [RTL_DIR]]` | every bench run in Verilator with the survivor checks bound in, on the RTL in `RTL_DIR` (`rtl` unless given), writing to `OUT_DIR` (`build/check_survivors` unless given). It needs `FLOW_HOME` |
| `scripts/icarus_build.sh OUT_DIR TOP TESTBENCH_FILE` | compiles the RTL that `design.json` lists with one testbench in Icarus, for `check_reset.sh` and `check_latency.sh` |
| `scripts/check_clock_slew.tcl` | the slew at every pin of the clock network (port nets, tree buffers and gates, SRAM clock buffers, flip-flop and SRAM clock pins) in both modes at `CLOCK_CORNER` (slow, typical or fast), on `ODB` and `SPEF`. It fails on a pin over the SDC's clock-path limit or without a slew, and on a cell in the network other than a buffer or clock gate. `CLOCK_SLEW_LIMIT` (ps) replaces the limit, and `SPEF=placement` or `SPEF=global_route` estimates the wires instead |
| `scripts/report_nets.tcl` | a tab-separated table of the nets in `NETS` (space separated), or of every clock net with `CLOCK_NETS=1`: driver, loads, non-default rule, routed length by layer against the rectilinear spanning tree of the pins, and the worst load slew at `NET_CORNER` (slow unless set), on `ODB` and `SPEF` |
| `scripts/hold_takeback.tcl` | hold at FF in `HOLD_MODE` (func unless set) on the globally routed `GRT_ODB` and on the routed `ODB` with `SPEF`, for every endpoint under `LIMIT` ps (30 unless set), with the distribution of the slack lost in routing |
| `scripts/report_clock_tree.tcl` | the clock tree of `ODB` at `CLOCK_CORNER`: arrival by group of sinks, the earliest and latest gated domains, insertion delay and skew, the SRAM clock pins, the tree's cells and the path to the flip-flop nearest the mean. `SPEF=placement` estimates the wires, and `CLOCK_GATE_TABLE=1` adds one line for each clock gate |
| `scripts/hold_census.tcl` | every hold buffer of the databases in `DATABASES` (`3_place` to `6_eco`), by the stage that added it, path kind, clock branches, covered clock arrival difference and the mode and corner that need it, written to `CENSUS_DIR`. It runs four timing sessions of its own, and `CENSUS_REUSE=1` redoes the tables from their files |

The last three scripts take their Liberty files from the flow's settings, so you run them through
the flow as `make signoff-checks` does, with `run RUN_SCRIPT=` and their variables on the flow's
command line. `SPEF` is the database's name with `.spef` unless you set it.

`.ci/run` installs what is missing and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM and clock-gate wrappers |
| `model/` | the bit-exact reference model and the model of the 64x256 SRAM |
| `tb/` | the self-checking testbench |
| `tests/` | the project's own simulations (reset, latency, scan) |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | the ORFS configuration and the Tcl hooks (floorplan, power grid, M7 reservation, scan, bit slices, spare cells, hand-off views) |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
| `views/` | the LEF abstract and the four Liberty views of the released layout, written by `flow/views.tcl` (`make views`, `make views-update`) |
