# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed.png" alt="Routed block" width="560">

The picture shows the routed block of run `route-12` (west on the left, supply nets hidden).
Flip-flops are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer magenta, reader red, codebook dark green, control purple, frame control blue.
Other logic is grey. The codebook SRAMs sit against the north edge and the corner-turn banks in
two rows in the east, with the bank data registers in the channels between facing banks.

## Release 1.3: SIGNOFF PASS

Release 1.3 is commit 0474a9d. Its run `route-12` is one uninterrupted `make signoff` of that
commit from a clean clone (build/ an empty link under /var/cache, HOME empty, 8 threads, with the
sign-off steps and release run of `route-11` and the project's report scripts beside it, and no
other router): 1 h 34 min, 22.9 GB peak, exit status 0. `signoff run --record` read SIGNOFF
PASS (27 passed, the rest not applicable), `signoff run --release` on the same build read
SIGNOFF PASS (28 passed), and the project's own 14 steps passed. `signoff lock` reads LOCK PASS, and `signoff/pending` is empty. The record is
`runs/route_7.rst`; the figures are in `runs/signoff.csv`.

Releases 1.2 and 1.3 change the flow only: the RTL, the limits and the testbench are those of
release 1.1 (commit 60166b0, `route-6`, `runs/route_6.rst`). The clock tree is planned from the
causes that `runs/tree_diagnosis.rst` found in `route-6`: the tree builder's balance buffers
between gated domains (the main cause of 92.4 ps of skew), the SRAMs' own hold time, and short
paths that cross between domains.

- Every flip-flop is one leaf driver below a tree that the builder balances. Each clock gate is
  copied into leaves of up to 24 flip-flops, the leaf drivers are grouped by four behind BUFx12
  cells, and the builder builds its H-tree from a held two-buffer trunk to the groups alone. Its
  nets and the SRAM feeds are routed at double width, its lowest nets of over six groups are
  shared with a copy of their driver, and the two levels above the leaves are balanced by size
  (`flow/cts_prepare.tcl`, `flow/cts_finish.tcl`).
- Each leaf gate is an ICGx5 (2.3 fF of clock input) where its flip-flops' clock pins then read
  at most 45 ps of slew at SS on the placement estimate, and an ICGx8DC (6.2 fF) elsewhere: 58 of
  the 445 leaves in `route-12`. This is release 1.3's one change from release 1.2 besides the
  split of nets of seven and eight groups, and it took the clock network from 5.07 to 3.99 mW.
- Each SRAM is clocked through two BUFx12 from four levels above its nearest leaf driver, and a
  third midway on a feed over 115 um. `ctrl_clk` is delayed at its root by a chain of BUFx4 whose
  cell sizes trim the two clocks' mean arrivals to under 2 ps on the estimate.
- Hold repair may use the HB delay cells, except in the shift mode's repair.
- The ECO reroutes any net whose router V1 cut lies within 23 nm of a cell's own V1 cut, corner
  to corner, which the deck forbids (V1.S.2) and the technology LEF lets the router do. In
  `route-10` one such cut on an ICGx8DC's clock pin was sign-off's one failure.

Release 1.2 (commit c698e86, `route-11`) read SIGNOFF PASS and release PASS the same day with
ICGx8DC on every large leaf, and missed the power aim. The specification's clock tree section
gives the plan and the measured tree, `doc/design_review.rst` (DR15 to DR18) its review, and
`runs/route_7.rst` the 29 trials and the clean runs `route-7` to `route-12`.

| Figure | `route-6`, release 1.1 | `route-11`, release 1.2 | `route-12`, release 1.3 |
|---|---|---|---|
| Skew among flip-flops at SS (aim 45.5 ps) | 92.4 ps (55.8 ps at FF) | 36.9 ps (37.7 ps at FF) | 28.4 ps (28.3 ps at FF) |
| core_clk insertion at SS, mean and max | 306, 360 ps | 282, 305 ps | 284, 300 ps |
| Hold buffers: tree step, global route, ECO (aim about 1,700) | 2,573, 834, 28 (3,435) | 610, 432, 61 (1,103) | 565, 356, 6 (927) |
| Placed cells (aim under 53,593) | 53,593 | 50,086 | 49,917 |
| Power on the sustained workload (aim under 75.0 mW) | 75.01 mW, clock network 3.93 mW | 76.03 mW, clock network 5.07 mW | 74.96 mW, clock network 3.99 mW |
| Utilization | 55.5% | 55.1% | 54.5% |
| Setup at SS | +34.5 ps | +34.5 ps | +38.0 ps |
| Hold at FF, func and shift | +10.7, +9.7 ps | +10.7, +10.7 ps | +11.3, +11.3 ps |
| Clock-path pins over 60 ps, SS, TT, FF | 0, 0, 0 (worst 42.6 ps) | 0, 0, 0 (worst 57.2 ps) | 0, 0, 0 (worst 51.4 ps) |
| Detailed routing, ECO at 8 threads | 1 h 9 min, 1 h 12 min | 34 min, 49 min | 34 min, 24 min |
| `make signoff` | 3 h 6 min | 1 h 59 min | 1 h 34 min |

Every aim is met in release 1.3; the power aim by 0.05 mW. The skew and hold buffers are
sign-off's and `make signoff`'s figures on the final layout; the tree step's and global route's
hold buffers are counted from the flow's logs.

## Targets

Every figure below comes from `route-12` (`runs/route_7.rst`, `runs/signoff.csv`), made by the
flow and RTL of commit 0474a9d. Slack, drop and power are estimates where they rest on the
typical-only SRAM models: the SRAM arcs are timed through a 10% derate, and the drop and power
carry the specification's SRAM power on top of Liberty's (58.9 mW in the SRAMs, where the
specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +38.0 ps, TNS 0 | yes |
| Setup, shift | slack >= 0 | +2.16 ns at SS | yes |
| Hold at SS | slack >= 0 | +21.5 ps func, +32.4 ps shift | yes |
| Hold at FF | slack >= 0, 10 ps aimed at | +11.3 ps func, +11.3 ps shift | yes |
| Clock-pin slew at TT | <= 60 ps | 37.5 ps | yes |
| Clock-path transition, SDC | <= 60 ps at every corner | 51.4 ps at SS, 46.4 ps at TT, 45.6 ps at FF (every tree pin) | yes |
| Port registers' clock within 5% of the period of the mean | 45.5 ps | 15.8 ps (sign-off's port skew) | yes |
| Electrical (slew, capacitance, port buffers) | Liberty and SDC limits | pass | yes |
| Static IR drop | <= 3% per rail | 1.51% | yes |
| SLVT share | <= 25% of cells | 0.04% of 49,917 cells (`check_cells.tcl`) | yes |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS, routing | clean | clean on the deck's 65 drawn windows, 0 router markers | yes |
| Die area | 30,576 to 30,577 um2 | 30,576.5 um2 (221.184 x 138.24 um) | yes |
| Placed cells | about 50,000 | 49,917 after the tree, repair and ECO | |
| Utilization | 52% at the start | 54.5% after routing | |

Other figures of the same run: 74.96 mW on the sustained workload (clock network 3.99 mW),
clock insertion 284 ps mean (core_clk) and 287 ps (ctrl_clk) at SS, skew among flip-flops 28.4
ps, 295,897 um of signal wire, 927 hold buffers. Coverage is 100% of lines and branches, and
mutants are caught at 29 of 30 and 19 of 20.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs), the RTL
of every unit (the register arrays recoded as packed arrays so that the sign-off's RTL reader
passes), the constraints for both modes, the flow to GDS with scan, bit slices, the clock tree
gated at the leaves, routing and the ECO stage, the power grid (M8 and M9 widened,
`runs/ir_grid.rst`), the hand-off views with their read-back, and the block's sign-off: SIGNOFF
PASS and `signoff run --release` PASS on `route-12`, one clean `make signoff` of
commit 0474a9d.

Open:

- The power aim is met by 0.05 mW (74.96 mW against 75.0). The leaf gates that stay ICGx8DC
  (58) and the double-width tree nets are the next place to look.
- Sign-off's deck runs on 65 of the die's 322 windows. The ECO's scan for the one V1 rule that
  failed in `route-10` covers the whole die; no other rule is checked outside those windows.
- The ECO's round routes over the whole die however few the nets: 24 min for 8 cells in
  `route-12`.
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- Two mutants survive (a clock-gate enable of the result store and one term of the codebook's
  take). The conditions that keep them harmless are checked in every bench run by
  `scripts/check_survivors.sh`, which the mutant draw cannot run (`doc/test_plan.rst`).
- No hand-off view has been loaded into a chip-level run.

Rebuild cost: `make signoff` of `route-12` took 1 h 34 min at 8 threads: 56 min to the final
report (34 min of it in detailed routing), 24 min in the ECO, 2 minutes for the views and 12
minutes for the sign-off steps. The memory peak is 22.9 GB, in the routers, so two routing runs
cannot share a 48 GB machine.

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
| `make signoff-checks` | `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF, the spare cells, and the views against flat timing and against the GDS among them |
| `make picture` | the layout picture of the final database, `doc/images/routed.png`, drawn by `scripts/layout_picture.tcl` from `ODB` into `IMAGE` (without a display it needs `QT_QPA_PLATFORM=offscreen`) |
| `scripts/check_spares.tcl` | the spare cells of `ODB` against `spares.tsv` beside it (`SPARES` replaces it): cell, place, orientation and FIRM status unchanged since detailed placement, `dont_touch` on the gates, inputs tied low, flip-flops on a clock net, outputs open, none on a scan chain, every standard cell within 20 um of a group. It reports the spares' share of the cells and their leakage at TT. Run it through the flow's Makefile |
| `scripts/check_view_timing.tcl` | the Liberty views in `VIEWS_DIR` (`build/views` unless set) against flat timing of `NETLIST` and `SPEF` (the flow's `6_eco.v` and `6_eco.spef` unless set), in both modes at SS and FF, each corner in its own session, with the mode's SDC on the view's ports. It prints every port's setup and hold slack and clock to output by port group, and fails on a difference over 5 ps that it does not list with its cause, on a missing port, arc or file, or on a table it cannot read. Run it through the flow's Makefile |
| `$PYTHON_EXE scripts/check_abstract.py LEF GDS` | the LEF abstract against the GDS, read with KLayout: SIZE against the die outline, every pin (VDD and VSS included) against a GDS pin shape of the same layer and rectangle with its label over it, and every M7 shape of the layout against the reserved tracks. It needs `FLOW_HOME` unless `--layer-map` and `--tech-lef` are given |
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
