# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed_eco.png" alt="Routed block, release 1.5" width="560">

The picture shows the routed block of release 1.5 (run `route-15`, west on the left, supply nets
hidden). Cells are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer and reader magenta, codebook dark green, control and frame control purple,
and the unused spare cells blue. The 33 spares that release 1.5 uses and their new nets are red.
Other logic is grey. The codebook SRAMs sit against the north edge and the corner-turn banks in
two rows in the east, with the bank data registers in the channels between facing banks.

## Release 1.5: SATURATED status bit, metal-only

Release 1.5 is commit 96edc48, and release 1.4 (commit 77b9c8e) is the one before it. Release 1.5
adds STATUS bit 10, SATURATED, which is set when a decoded result saturated in the final rounding
(I or Q, either lane), and ID reads version 2. No port, no other register and no output's timing
changes. The change is made on release 1.4's routed database with 33 of its spare cells and the
metal and via layers M2 to M6 alone (the specification's release 1.5 section, `eco/`).

Its run `route-15` is one uninterrupted `make signoff` of commit 96edc48 from a clean clone
(build/ an empty link under /var/cache, HOME empty, 8 threads): 2 h 22 min, 23.6 GB peak, exit
status 0. It rebuilt release 1.4 with the stage checksums of `route-14` (the same final database),
ran release 1.4's checks (SIGNOFF PASS, 28 passed, and the project's 17 steps), applied the patch
and ended with release 1.5's: `signoff run signoff/mimo_decoder_eco.toml --record` read SIGNOFF
PASS (29 passed, lock not applicable in a clone), the project's 17 steps passed on the patched
layout, and `signoff run --release` of the same configuration read SIGNOFF PASS (30 passed).
`signoff lock` reads LOCK PASS, and `signoff/pending` is empty. The record is
`runs/release_15.rst`; the figures are in `runs/signoff.csv`.

- Function: the RTL, model and testbench changes are patches in `eco/` that `make eco-sources`
  applies to copies, so release 1.4's sources stay as they are. The testbench's new run
  `saturated` sets the bit in each lane, for I and Q, at both bounds and five shifts, checks exact
  bounds and partial sums, writes of 0 and 1, the clear against events from 4 cycles before to 4
  after the cycle in which it acts, a core reset and ID version 2. Coverage is 100% of lines and
  branches on the patched RTL.
- Patch: `eco/patch.tsv` connects 33 spares (5 flip-flops, 28 gates) to 25 tapped nets of
  release 1.4's netlist. One clock pin moves (`spare_g16_flop0`, to lane 0's result leaf, which
  has no spare). Five flip-flops join scan chains 0, 3 and 7. The equivalence check against the
  patched RTL's synthesis proves the patch.
- Routing: 83 nets are routed, the patch's 74 and nine neighbours released where they blocked a
  new wire, on M2 to M6. Every other net keeps its wiring, which the routing step checks.

| Figure | `route-14`, release 1.4 | `route-15`, release 1.5 |
|---|---|---|
| Cells added, removed, resized, moved | | 0, 0, 0, 0 (50,421 placed) |
| Nets rerouted | | 83: the patch's 74 and 9 released |
| Layers changed | | M2 to M6, V1 to V5 (M7, M8, M9 and V6 to V8 held by `[frozen]`) |
| Setup at SS, func and shift | +35.8 ps, +2.20 ns | +1.0 ps (lane 0's flag), +2.20 ns |
| Hold at SS, func and shift | +26.9, +26.9 ps | +26.4, +26.4 ps |
| Hold at FF, func and shift (flow margin 10 ps) | +11.0, +11.0 ps | +11.0, +11.0 ps |
| Clock-path pins over 60 ps, SS, TT, FF | 0, 0, 0 (worst 55.5 ps) | 0, 0, 0 (worst 55.5 ps) |
| Skew among flip-flops at SS (aim 45.5 ps) | 31.9 ps (sign-off 25.1 ps) | 32.0 ps (sign-off 25.1 ps) |
| Power on the sustained workload | 75.04 mW, clock network 4.03 mW | 75.04 mW, clock network 4.04 mW |
| Static IR drop, port skew | 1.51%, 14.6 ps | 1.51%, 14.6 ps |
| Signal wire | 296,052 um | 296,805 um |
| `make signoff` | 1 h 51 min, 22.9 GB | 2 h 22 min, 23.6 GB (release 1.5's own stages 17 min) |

Lane 0's saturation flag takes its last gate from the compare that ends the lane's critical path,
so setup at SS falls to +1.0 ps on that flag. The margin is thin but met, and the trials repeat
exactly at 8 threads. A patch that moves the gate off the compare's slow net is named in
`runs/release_15.rst` and was not tried.

## Release 1.4

Release 1.4 is commit 77b9c8e, signed off by run `route-14`, one uninterrupted `make signoff`
of that commit from a clean clone (1 h 51 min, 22.9 GB peak): SIGNOFF PASS (28 passed), `signoff
run --release` PASS (29 passed), the project's 17 steps passed, LOCK PASS and nothing pending
(`runs/route_13.rst`). It added to release 1.3 (commit 0474a9d, `route-12`):

- Spare cells for changes of the metal and via layers alone: 42 groups of two scan flip-flops
  and nine gates, 504 cells or 1.0% of the placed cells, tied low by a `TIELOx1` in each group,
  FIRM from detailed placement on (`flow/spares.tcl`). Every standard cell lies within 20 um of
  a group (17.9 um at most).
- Hand-off views that are proven: the LEF and four Liberty views in `views/`, compared with each
  build by `[[rebuilt]]`, with the block's flat timing (within 4.0 ps but the earliest clock to
  output, up to 26 ps late at SS), with the GDS, and by a chip-level routing trial in which all
  1,152 reserved M7 tracks cross the block straight (from commit 4d79e9e, whose views stage was
  run again on `route-14`'s layout as `route-14-views`).

Its power, 75.04 mW, is over the aim of under 75.0 mW, which release 1.3 met by 0.05 mW; up to
0.063 mW of the rise is in the spare flip-flops' clock pins. Release 1.3 rebuilt the clock tree
gated at the leaves (`runs/tree_diagnosis.rst`), release 1.2 (commit c698e86, `route-11`) was its
first signed-off form (`runs/route_7.rst`), and release 1.1 is commit 60166b0 (`route-6`).

## Targets

Every figure below is release 1.5's, from `route-15` (`runs/release_15.rst`, `runs/signoff.csv`),
made by commit 96edc48. Release 1.4's figures of `route-14` are in its table above and in
`runs/route_13.rst`. Slack, drop and power are estimates where they rest on the
typical-only SRAM models: the SRAM arcs are timed through a 10% derate, and the drop and power
carry the specification's SRAM power on top of Liberty's (58.9 mW in the SRAMs, where the
specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +1.0 ps (lane 0's saturation flag), TNS 0 | yes |
| Setup, shift | slack >= 0 | +2.20 ns at SS | yes |
| Hold at SS | slack >= 0 | +26.4 ps func, +26.4 ps shift | yes |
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
| Placed cells | about 50,000 | 50,421 after the tree, repair and ECO, 504 spares among them, 33 of them in use | |
| Utilization | 52% at the start | 54.8% after routing | |
| Spare cells | about 1%, every cell within 20 um of a group | 1.0%, 17.9 um at most, 33 in use (`check_spares.tcl`) | yes |
| Views against the block's own timing | within 5 ps, or the cause named | within 4.0 ps, the earliest clock to output named (`check_view_timing.tcl`) | yes |

Other figures of the same run: 75.04 mW on the sustained workload (clock network 4.04 mW),
clock insertion 279 ps mean (core_clk) and 288 ps (ctrl_clk) at SS, skew among flip-flops 32.0
ps, 296,805 um of signal wire, 923 hold buffers. Coverage of the patched RTL is 100% of lines and
branches, and mutants are caught at 29 of 30 and 19 of 20. Release 1.5's LEF is release 1.4's,
and its Liberty views agree with its flat timing within 4.0 ps but the earliest clock to output.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs, and an
eleventh for release 1.5), the RTL of every unit, the constraints for both modes, the flow to GDS
with scan, bit slices, the clock tree gated at the leaves, spare cells, routing and the ECO stage,
the power grid (`runs/ir_grid.rst`), the hand-off views with their read-back, their comparison
with the block's own timing and with the GDS, and a chip-level routing trial. Release 1.4 is
signed off by `route-14`. Release 1.5, the SATURATED bit as a metal-only change, is signed off by `route-15`: SIGNOFF PASS and `signoff run --release` PASS for its own configuration, with release 1.4 signed off again in the same run.

Open:

- Setup at SS has +1.0 ps on lane 0's new saturation flag, where release 1.4 had +35.8 ps on its
  worst path. A patch that takes the flag's last gate off the compare's slow net is named in
  `runs/release_15.rst` and was not tried.
- The routing of release 1.5 reroutes nine nets beside the patch's own 74. The router checks
  corner spacing only between regular wires, so a spacing table stands in for it in the routing
  session, and the nets that still blocked the patch were released. `eco/released_nets.txt`
  lists them.
- Release 1.5's testbench does not saturate at SHIFT 5 to 7 (no accumulator reaches a bound at 6
  and 7, and the stimulus makes no full-scale inputs for 5), and checks saturation under stalls
  only through the random runs' STATUS reads. With another mutant seed three mutants of release
  1.4's logic survive, one of them the RESTART clear's edge detect.
- The power aim is missed by 0.04 mW (75.04 mW against 75.0) in both releases. The spare
  flip-flops' clock pins cost up to 0.063 mW.
- The Liberty views carry one clock-to-output arc for each output, so their earliest clock to
  output is later than the block's by up to 26 ps at SS and 13 ps at FF. The integration notes
  give it as hold margin. The views are written with `sta::clear_sta`, an internal OpenSTA
  command, to drop the drivers after their slews are noted.
- No DRC has been run on the block's GDS merged into a top level, and no chip-level timing run
  has used the views.
- Sign-off's deck runs on 65 of the die's 322 windows. The V1 scan of the ECO stages covers the
  whole die; no other rule is checked outside those windows.
- Both ECO stages route over the whole die however few the nets.
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- Two mutants survive in the main draw (a clock-gate enable of the result store and one term of
  the codebook's take). `scripts/check_survivors.sh` checks the conditions that keep them
  harmless in every bench run (`doc/test_plan.rst`).

Rebuild cost: `make signoff` of `route-15` took 2 h 22 min at 8 threads. Release 1.4 took 1 h 34
min to its views (36 min in routing, 30 of them in detailed routing, and 39 min in its ECO).
Release 1.4's checks (24 min) ran beside release 1.5's synthesis, patch, routing and views (17
min, of which the routing step took 11 min), and release 1.5's checks took 24 min. The memory
peak is 23.6 GB, in release 1.4's detailed routing, so two routing runs cannot share a 48 GB
machine. Release 1.5's routing step needs 8.7 GB.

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
| `make eco` | release 1.5 from release 1.4's final database: the post-route ECO of release 1.4 if it has not run (`6_eco.odb`, which repairs hold while it is under the flow's `HOLD_SLACK_MARGIN` at any corner, three rounds at most), then `make eco-synth`, `make eco-layout` and `make eco-views` |
| `make eco-sources` | copies `rtl/`, `model/` and `tb/` into `build/eco/src` and applies `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch` |
| `make eco-synth` | synthesizes the patched RTL (`eco/config.mk`) for the equivalence check of release 1.5 |
| `make eco-layout` | `eco/patch.tcl` makes the connections of `eco/patch.tsv` on release 1.4's database, `eco/route.sh` routes the changed nets alone and checks that no other net's wiring changed, and `eco/finish.tcl` checks the V1 cuts and writes the netlist and SPEF, all in `build/eco/flow/results/asap7/mimo_decoder/base` |
| `make eco-views`, `make eco-views-update` | release 1.5's views in `build/eco/views`, read back, and the copy of its four Liberty views into `eco/views` |
| `make eco-signoff-checks` | `make signoff-checks` for release 1.5: `signoff/mimo_decoder_eco.toml`, the patched sources, the patched layout and its views, and the spares in use |
| `make eco-picture` | the layout picture of release 1.5 with the spares in use and their nets marked, `doc/images/routed_eco.png` |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF, SDC, bit-slice script), read back by `scripts/check_views.tcl` |
| `make views-update` | copies the LEF and the four Liberty views from `build/views` into `views/`, which the sign-off compares with the next build |
| `make signoff` | every stage of release 1.4 from a clean build to GDS, the ECO and the views, then `make signoff-checks` beside `make eco`, then `make eco-signoff-checks`. It ends with release 1.5's verdict |
| `make signoff-checks` | `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF, the spare cells, the views against flat timing and against the GDS, and the chip-level routing trial among them |
| `make picture` | the layout picture of the final database, `doc/images/routed.png`, drawn by `scripts/layout_picture.tcl` from `ODB` into `IMAGE` (without a display it needs `QT_QPA_PLATFORM=offscreen`) |
| `scripts/check_spares.tcl` | the spare cells of `ODB` against `spares.tsv` beside it (`SPARES` replaces it): cell, place, orientation and FIRM status unchanged since detailed placement, `dont_touch` on the gates, inputs tied low, flip-flops on a clock net, outputs open, none on a scan chain, every standard cell within 20 um of a group. The spares listed in `USED_SPARES` must instead have no input tied and no output open, and their flip-flops must be on the chains. It reports the spares' share of the cells and their leakage at TT. Run it through the flow's Makefile |
| `scripts/check_view_timing.tcl` | the Liberty views in `VIEWS_DIR` (`build/views` unless set) against flat timing of `NETLIST` and `SPEF` (the flow's `6_eco.v` and `6_eco.spef` unless set), in both modes at SS and FF, each corner in its own session, with the mode's SDC on the view's ports. It prints every port's setup and hold slack and clock to output by port group, and fails on a difference over 5 ps that it does not list with its cause, on a missing port, arc or file, or on a table it cannot read. Run it through the flow's Makefile |
| `$PYTHON_EXE scripts/check_abstract.py LEF GDS` | the LEF abstract against the GDS, read with KLayout: SIZE against the die outline, every pin (VDD and VSS included) against a GDS pin shape of the same layer and rectangle with its label over it, and every M7 shape of the layout against the reserved tracks. It needs `FLOW_HOME` unless `--layer-map` and `--tech-lef` are given |
| `scripts/chip_trial.tcl` | the chip-level routing trial on the LEF abstract in `BLOCK_LEF` (`build/views/mimo_decoder.lef` unless set): the block fixed in the middle of a die with `CHIP_MARGIN` (20 um, rounded up to a multiple of 0.192 um) on every side, every signal pin joined to a port on its own side and a cascade wire on every free reserved M7 track, routed and extracted, with each cascade wire's delay at SS in `TRIAL_DIR` (`chip_trial` under the flow's reports unless set). It fails on overflow, a router marker, a signal pin without a routed net or a cascade wire off its track over the block. Run it through the flow's Makefile |
| `scripts/check_scan.sh [ODB]` | the scan shift simulation through every chain of `ODB` (the final database unless given) with the chain list beside it, taking the spares listed in `USED_SPARES` as chain flip-flops. It needs `FLOW_HOME` |
| `scripts/check_survivors.sh [OUT_DIR [RTL_DIR]]` | every bench run in Verilator with the survivor checks bound in, on the RTL in `RTL_DIR` (`rtl` unless given), writing to `OUT_DIR` (`build/check_survivors` unless given). It needs `FLOW_HOME` |
| `scripts/icarus_build.sh OUT_DIR TOP TESTBENCH_FILE` | compiles the RTL that `design.json` (or the file in `DESIGN_JSON`) lists with one testbench in Icarus, for `check_reset.sh` and `check_latency.sh`, which write under `CHECK_BUILD` (`build` unless set) |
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
| `signoff/` | the locked limits of both releases, their sign-off configurations and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
| `views/` | the LEF abstract and the four Liberty views of the released layout, written by `flow/views.tcl` (`make views`, `make views-update`) |
| `eco/` | release 1.5: the RTL, model and testbench patches, the connections on release 1.4's spares, the scripts that make and route them, its flow settings, design file and Liberty views |
