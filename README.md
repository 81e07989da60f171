# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed.png" alt="Routed block" width="560">

The picture shows the routed block of run `route-6` (west on the left, supply nets hidden).
Flip-flops are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer magenta, reader red, codebook dark green, control purple, frame control blue.
Other logic is grey. The codebook SRAMs sit against the north edge and the corner-turn banks in
two rows in the east, with the bank data registers in the channels between facing banks.

## Release 1.1: SIGNOFF PASS

Release 1.1 is commit 60166b0. Its run `route-6` is one uninterrupted `make signoff` of that
commit from a clean clone (build/ an empty link under /var/cache, HOME empty, 8 threads, no other
router on the machine): 3 h 6 min, 25.1 GB peak, exit status 0. `signoff run --record` read
SIGNOFF PASS (27 passed, the rest not applicable), `signoff run --release` on the same build
read SIGNOFF PASS (28 passed), and the project's own 14 steps passed. `signoff/pending` is
empty. The record is `runs/route_6.rst`; the figures are in `runs/signoff.csv`.

Release 1.1 changes the clock tree, the global route step's margins and the post-route ECO, each
where its cause lies (`runs/route_4.rst`, `runs/route_6.rst`):

- The one clock pin over sign-off's slew limit in release 1.0, `u_codebook.memory_enable[1]/CLK`
  at 61.5 ps at typical, already had that slew on the final database before the ECO
  (`final-6727200`). The tree builder had hung two registers on an upper net of the tree, 140 um
  of wire that drives leaf buffers across a branch. `flow/cts_finish.tcl` now gives each such
  register a BUFx12 of its own, shares each wide upper net's loads with clones of its driver,
  and puts one BUFx12 midway on groups over 45 um from their driver and on the clock ports'
  nets. Both modes' SDCs limit the clock path's transition to 60 ps (derived in the
  specification's clock slew section). `scripts/check_clock_slew.tcl` measures every pin of the
  clock network at SS, typical and FF in both modes, and `make signoff` fails on any over the
  limit; on `route-6` the worst pin reads 42.6 ps at SS, and the step fails with the limit set
  to 40 ps.
- The first tree of release 1.1 split every net to 40 um in series (`route-4`): that met the
  slew but added up to four levels to some branches, and port skew failed at 65.7 ps against
  45.5 ps. The clones add no level, so skew among the flip-flops fell from 177 ps to 92 ps at SS
  and port skew to 22.9 ps.
- The ECO no longer reroutes clock nets. It holds the clock network, resizes no register, routes
  only the nets of its own cells with the flow's router settings, fails on any router marker,
  counts the nets whose wires changed, times each mode after routing in a session of its own,
  and writes its database before extracting it in a separate session (in `route-4` the
  extraction in the same session dropped all 85,893 router patches). The tree's non-default
  rules keep the LEF's spacing on M1 and M2, where the router leaves every clock pin's access at
  that spacing; read back from the database those accesses were the 696 markers of release
  1.0's ECO.
- The global route step repairs hold to 14 ps and slew with 10% of margin
  (`flow/grt_prepare.tcl`), from the hold that detailed routing took back on `final-6727200`, so
  the flow's own detailed routing routes nearly all of the hold repair and the ECO adds 29 cells.

## Next release: clock tree gated at the leaves (not released)

The flow on main since commit 83dd4fb builds a new clock tree, planned from the causes that
`runs/tree_diagnosis.rst` found in `route-6`: the builder's balance buffers between gated
domains (the main cause of its 92.4 ps of skew), the SRAMs' own hold time, and short paths
that cross between domains. Every flip-flop is now one leaf driver below a tree that the
builder balances. Each clock gate is copied into leaves of up to 24 flip-flops, the leaf
drivers are grouped by four behind BUFx12 cells, and the builder builds its H-tree from a held
two-buffer trunk to the groups alone. Hold repair may use the HB delay cells. The
specification's clock tree section gives the plan and the measured tree, `doc/design_review.rst`
(DR15 to DR18) its review, and `runs/route_7.rst` the 20 trials and the clean runs.

It is not released yet. The clean runs of commits 83dd4fb, 604e91b and c57d2ae (`route-7` to
`route-9`) each left clock-path pins over the 60 ps limit (a lowest net of the builder, then a
125 um SRAM feed) and were stopped before sign-off. Commit d033e77 gives long SRAM feeds a
midway buffer and balances the two clocks to 0.3 ps on the estimate. Its clean run `route-10`
(commit c25ba87) met every clock-path limit and the skew, hold-buffer and cell aims, but missed
the power aim, and sign-off read SIGNOFF FAIL on one DRC marker: a V1 cut of the router 10 x 18
nm from an ICGx8DC's own V1 cut, where the deck wants 23 nm corner to corner (V1.S.2). Commit
c698e86 makes the ECO reroute any such net; its clean run has not finished. Release 1.1
(commit 60166b0) stays the release.

| Figure | `route-6`, release 1.1 | `route-10`, commit c25ba87 |
|---|---|---|
| Skew among flip-flops at SS (aim 45.5 ps) | 92.4 ps (55.8 ps at FF) | 36.9 ps (37.7 ps at FF) |
| core_clk insertion at SS, mean and max | 306, 360 ps | 282, 305 ps |
| Hold buffers: tree step, global route, ECO (aim about 1,700) | 2,573, 834, 28 (3,435) | 610, 432, 61 (1,103) |
| Placed cells (aim under 53,593) | 53,593 | 50,086 |
| Utilization | 55.5% | 55.1% |
| Setup at SS | +34.5 ps | +34.5 ps |
| Hold at FF, func and shift | +10.7, +9.7 ps | +11.0, +11.0 ps |
| Clock-path pins over 60 ps, SS, TT, FF | 0, 0, 0 (worst 42.6 ps) | 0, 0, 0 (worst 57.2 ps) |
| Power on the sustained workload (aim under 75.0 mW) | 75.0 mW, clock network 3.9 mW | 76.0 mW, clock network 5.1 mW |
| Detailed routing, ECO at 8 threads | 1 h 9 min, 1 h 12 min | 30 min, 47 min |
| `make signoff` | 3 h 6 min | 1 h 50 min |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: one V1.S.2 marker |

All figures of `route-10` are sign-off's or the project's scripts' (`runs/route_7.rst`); the
tree figures are on the routed database before the ECO, which holds the clock network.

## Targets

Every figure below comes from `route-6` (`runs/route_6.rst`, `runs/signoff.csv`), made by the
flow and RTL of commit 60166b0. Slack, drop and power are estimates where they rest on the
typical-only SRAM models: the SRAM arcs are timed through a 10% derate, and the drop and power
carry the specification's SRAM power on top of Liberty's (58.9 mW in the SRAMs, where the
specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +34.5 ps, TNS 0 | yes |
| Setup, shift | slack >= 0 | +2.21 ns at SS | yes |
| Hold at SS | slack >= 0 | +30.3 ps func, +30.3 ps shift | yes |
| Hold at FF | slack >= 0, 10 ps aimed at | +10.7 ps func, +9.7 ps shift | yes (shift 0.3 ps under the aim) |
| Clock-pin slew at TT | <= 60 ps | 24.0 ps | yes |
| Clock-path transition, SDC | <= 60 ps at every corner | 42.6 ps at SS, 33.2 ps at TT, 31.6 ps at FF (every tree pin) | yes |
| Port registers' clock within 5% of the period of the mean | 45.5 ps | 22.9 ps at SS, 16.8 ps at TT, 13.5 ps at FF | yes |
| Electrical (slew, capacitance, port buffers) | Liberty and SDC limits | pass | yes |
| Static IR drop | <= 3% per rail | 1.50% VDD, 1.26% VSS | yes |
| SLVT share | <= 25% of cells | 0.72% of 53,593 cells (`check_cells.tcl`) | yes |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS, routing | clean | clean, 0 router markers | yes |
| Die area | 30,576 to 30,577 um2 | 30,576.5 um2 (221.184 x 138.24 um) | yes |
| Placed cells | about 50,000 | 53,593 after the tree, repair and ECO | |
| Utilization | 52% at the start | 55.5% after routing | |

Other figures of the same run: 75.0 mW on the sustained workload, clock insertion 306 ps mean
(core_clk) and 312 ps (ctrl_clk) at SS, skew among flip-flops 92 ps, 299,219 um of signal wire.
Coverage is 100% of lines and branches, and mutants are caught at 29 of 30 and 19 of 20.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs), the RTL
of every unit (the register arrays recoded as packed arrays so that the sign-off's RTL reader
passes), the constraints for both modes, the flow to GDS with scan, bit slices, the clock tree,
routing and the ECO stage, the power grid (M8 and M9 widened, `runs/ir_grid.rst`), the hand-off
views with their read-back, and the block's sign-off: SIGNOFF PASS and `signoff run --release`
PASS on `route-6`, one clean `make signoff` of commit 60166b0.

Open:

- Hold at FF in shift mode is 9.7 ps at sign-off on `s_axil_wdata[7]`, 0.3 ps under the 10 ps
  that the flow repairs to; the ECO's own session read 10.0 ps (`runs/route_6.rst`).
- The ECO took 1 h 12 min in two rounds for 29 cells: each round's detailed routing makes the
  router's passes over the whole die, about 18 minutes each at 8 threads, however few the nets.
  A second round was needed because sessions of their own read five shift-mode inputs at 9.5 to
  9.8 ps after the first.
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- Two mutants survive (a clock-gate enable of the result store and one term of the codebook's
  take). The conditions that keep them harmless are checked in every bench run by
  `scripts/check_survivors.sh`, which the mutant draw cannot run (`doc/test_plan.rst`).
- No hand-off view has been loaded into a chip-level run.
- The clock tree on main (commits 83dd4fb on) is not signed off. Its clean run `route-10`
  (commit c25ba87) met every limit but one DRC marker (V1.S.2, a router V1 cut too close to an
  ICGx8DC's own), which commit c698e86 makes the ECO reroute; that commit's clean run has not
  finished. The power aim is missed: 76.0 mW against 75.0 mW, with the clock network at 5.1 mW
  against 3.9 mW, mostly the 445 ICGx8DC leaf gates' clock input (the specification's clock
  tree section). Smaller gates on small leaves have not been tried.

Rebuild cost: `make signoff` of `route-6` took 3 h 6 min at 8 threads: 1 h 35 min to the final
report (1 h 9 min of it in detailed routing), 1 h 12 min in the ECO, 2 minutes for the views and
17 minutes for the sign-off steps. The memory peak is 25.1 GB, in the ECO's router, so two
routing runs cannot share a 48 GB machine.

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
| `make views` | the hand-off views in `build/views` (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC, bit-slice script), read back by `scripts/check_views.tcl` |
| `make signoff` | every stage from a clean build to GDS, the ECO and the views, then `make signoff-checks` |
| `make signoff-checks` | `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF among them |
| `make picture` | the layout picture of the final database, `doc/images/routed.png`, drawn by `scripts/layout_picture.tcl` from `ODB` into `IMAGE` (without a display it needs `QT_QPA_PLATFORM=offscreen`) |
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
| `flow/` | the ORFS configuration and the Tcl hooks (floorplan, power grid, M7 reservation, scan, bit slices) |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
