# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed.png" alt="Routed block, release 1.6" width="560">

The picture shows the routed block of release 1.6 (run `route-16`, west on the left, supply nets
hidden). Cells are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer magenta and reader red, codebook dark green, control and frame control purple,
and the spare cells blue. Other logic is grey. The codebook SRAMs sit against the north edge and
the corner-turn banks in two rows in the east, with the bank data registers in the channels between
facing banks.

## Release 1.6: frame start with the strobe's settings

Release 1.6 is commit e569587, signed off by runs `route-16` and `route-17`, and release 1.5
(commit 96edc48) is the one before it. A frame strobe that finds `ENABLE` set now copies `SHIFT`,
`TILES`, `PHASE_SEED` and `INDEX_SEED` in the cycle in which it acts, and the start or restart that
it causes takes that copy, even if a write or a control reset changes the registers before the
start begins. Before, the settings were read when the start began, one core edge later for an idle
decoder and at the end of the bin in progress for a restart. A strobe that acts at the edge at
which a waiting restart would begin delays it by one edge, so that the restart takes the new copy.
The registers, the ports and ID version 2 are release 1.5's, whose SATURATED bit is now part of the
RTL.

The layout is a new run from the RTL on the frozen floorplan, with release 1.4's flow and the
same limits. The bench run `start_settings` sweeps a strobe around a control reset and around a
`CONTROL` write, and makes a control reset, writes and a second strobe while a restart waits. It
fails on the previous frame control in every case and passes now (`runs/release_16.rst`).

Its run `route-16` ran in a clean clone with build/ an empty link under /var/cache, HOME empty
and 8 threads. `make final views` took the stages from synthesis to the final database at commit
653c4cd in 1 h 20 min. The ECO stage then read a scan enable net at 334 ps of slew against
Liberty's 320 ps, which its `repair_design` had not seen. The ECO now splits such nets
(`flow/eco.tcl`), and the ECO and views stages ran again at commit 7146f0e (47 min, 23.5 GB
peak), with the earlier stages' checksums unchanged. `make signoff-checks` then ran at commit
e569587: `signoff run signoff/mimo_decoder.toml --record` read SIGNOFF PASS (28 passed, lock
not applicable in a clone) and the project's 17 steps passed. `signoff run --release` of the same
configuration then read SIGNOFF PASS (29 passed). `signoff lock` reads LOCK PASS, and
`signoff/pending` is empty. The record is `runs/release_16.rst`, and the figures are in
`runs/signoff.csv`.

Run `route-17` is one uninterrupted `make signoff` of commit c59361f, which holds release 1.6's
RTL, flow and bench with later specification text, in a clean clone with an empty HOME and 8
threads. It took 3 h 08 min (23.6 GB peak) and exited 0. It read SIGNOFF PASS (28 passed), and
the project's 17 steps passed. Its stage checksums and every figure of its sign-off report equal
`route-16`'s, its LEF, Liberty, netlist and SDC views are byte-equal, and KLayout reads the two
GDS views as identical. The bench then gained checks that catch the mutants of the draws of seeds
1 to 3, and `signoff run --release` with the bench of commit af6a478 on `route-17`'s database read
SIGNOFF PASS (29 passed). The record is `runs/route_17.rst`.

| Figure | `route-15`, release 1.5 | `route-16` and `route-17`, release 1.6 |
|---|---|---|
| Setup at SS, func and shift | +1.0 ps, +2.20 ns | +44.5 ps, +2.20 ns |
| Hold at SS, func and shift | +26.4, +26.4 ps | +31.5, +31.5 ps |
| Hold at FF, func and shift (flow margin 10 ps) | +11.0, +11.0 ps | +11.3, +10.9 ps |
| Worst clock-pin slew at TT | 32.6 ps | 41.1 ps |
| Skew among flip-flops at SS, own script (sign-off) | 32.0 (25.1) ps | 32.3 (32.3) ps |
| Worst clock-path pin, SS, TT, FF | 55.5, 48.8, 47.3 ps | 49.7, 41.1, 40.4 ps |
| Port skew | 14.6 ps | 17.2 ps |
| Power on the sustained workload, clock network | 75.04, 4.04 mW | 75.20, 4.09 mW |
| Static IR drop | 1.51% | 1.50% |
| Placed cells, cell area | 50,421, 7,070 um2 | 50,865, 7,139 um2 |
| Signal wire | 296,805 um | 291,734 um |
| Worst signal slew at SS | | 299.7 ps (limit 320 ps) |

## Earlier releases

Release 1.5 (commit 96edc48, run `route-15`) added the SATURATED bit as a change of the metal and
via layers alone, on release 1.4's routed database with 33 of its spare cells. Its patch, routing
scripts, configuration and views are kept in `eco/` and `signoff/mimo_decoder_eco.*`, and run at
commit ec80c5a, where `make signoff` rebuilds release 1.4 and then release 1.5
(`runs/release_15.rst`). Release 1.4 (commit 77b9c8e, `route-14`) added 504 spare cells and
hand-off views proven against flat timing, the GDS and a chip-level routing trial
(`runs/route_13.rst`). Release 1.3 (commit 0474a9d, `route-12`) rebuilt the clock tree gated at
the leaves (`runs/tree_diagnosis.rst`), release 1.2 (commit c698e86, `route-11`) was its first
signed-off form (`runs/route_7.rst`), and release 1.1 is commit 60166b0 (`route-6`).

## Targets

Every figure below is release 1.6's, from `route-16`, which `route-17` repeated exactly
(`runs/release_16.rst`, `runs/route_17.rst`, `runs/signoff.csv`).
Slack, drop and power are estimates where they rest on the typical-only SRAM models: the SRAM
arcs are timed through a 10% derate, and the drop and power carry the specification's SRAM power
on top of Liberty's (58.9 mW in the SRAMs, where the specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +44.5 ps (lane 1's result register), TNS 0 | yes |
| Setup, shift | slack >= 0 | +2.20 ns at SS | yes |
| Hold at SS | slack >= 0 | +31.5 ps func, +31.5 ps shift | yes |
| Hold at FF | slack >= 0, 10 ps aimed at | +11.3 ps func, +10.9 ps shift | yes |
| Clock-pin slew at TT | <= 60 ps | 41.1 ps | yes |
| Clock-path transition, SDC | <= 60 ps at every corner | 49.7 ps at SS, 41.1 ps at TT, 40.4 ps at FF (every tree pin) | yes |
| Port registers' clock within 5% of the period of the mean | 45.5 ps | 17.2 ps (sign-off's port skew) | yes |
| Electrical (slew, capacitance, port buffers) | Liberty and SDC limits | pass | yes |
| Static IR drop | <= 3% per rail | 1.50% | yes |
| SLVT share | <= 25% of cells | 0.05% of 50,865 cells (`check_cells.tcl`) | yes |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS, routing | clean | clean on the deck's 65 drawn windows, 0 router markers | yes |
| Die area | 30,576 to 30,577 um2 | 30,576.5 um2 (221.184 x 138.24 um) | yes |
| Placed cells | about 50,000 | 50,865 after the tree, repair and ECO, 504 spares among them, none in use | |
| Utilization | 52% at the start | 55.0% after routing | |
| Spare cells | about 1%, every cell within 20 um of a group | 0.99%, 17.4 um at most, none in use (`check_spares.tcl`) | yes |
| Views against the block's own timing | within 5 ps, or the cause named | within 3.4 ps, the earliest clock to output named (`check_view_timing.tcl`) | yes |

Other figures of the same run: 75.20 mW on the sustained workload (clock network 4.09 mW),
clock insertion 280 ps mean (core_clk) and 289 ps (ctrl_clk) at SS, skew among flip-flops 32.3
ps, 291,734 um of signal wire, 1,073 hold buffers. Coverage of the RTL is 100% of lines and
branches, and mutants are caught at 29 of 30 and 20 of 20. The LEF equals release 1.5's, and the
Liberty views agree with the flat timing within 3.4 ps but the earliest clock to output (up to
26.3 ps late at SS and 13.6 ps at FF).

## Status

Closed: the specification and interface, the reference model and testbench (twelve runs), the RTL
of every unit, the constraints for both modes, the flow to GDS with scan, bit slices, the clock
tree gated at the leaves, spare cells, routing and the ECO stage, the power grid
(`runs/ir_grid.rst`), the hand-off views with their read-back, their comparison with the block's
own timing and with the GDS, and a chip-level routing trial. Release 1.6 is signed off by
`route-17`, one uninterrupted `make signoff` (SIGNOFF PASS and the project's 17 steps), which
repeated `route-16` exactly. CI runs release 1.6's sources and configuration: `make ci` on a
clean clone of commit 52dfb1a (`ci-24`), the present bench, passed 5 of 5 steps in 14 min 3 s on
an otherwise idle machine.

Open:

- The locked model disagrees with the specification in three corners that the review of release
  1.6 found (DR33 to DR35 in `doc/design_review.rst`). It adds one to FRAME_COUNT for every strobe
  that finds `ENABLE` set, where the interface counts frames started, so a strobe that replaces a
  waiting restart counts in the model alone; the bench takes it off the model's count in its two
  second-strobe cases. It does not take a strobe that acts at the edge accepting a frame's last
  sample as early, and no run places one there. It reads FRAME_ACTIVE set for up to 3 cycles
  between the last sample of a frame's final bin and a waiting restart, where the RTL reads it
  clear.
- ID reads version 2 in release 1.5 and in release 1.6, so firmware cannot tell them apart,
  although seeds written while a restart waits are used by release 1.5 and not by release 1.6.
- No uninterrupted `make signoff` has run at a commit with the present bench. `route-17` ran at
  c59361f, and the bench, gate-level, coverage and mutant checks of the bench of commit af6a478
  ran on its database within `signoff run --release`. The late-start frames of
  `test=backpressure`, added since, have run on the RTL (`ci-24`) but on no netlist.
- The testbench does not saturate at SHIFT 5 to 7 (no accumulator reaches a bound at 6 and 7,
  and the stimulus makes no full-scale inputs for 5), and checks saturation under stalls only
  through the random runs' STATUS reads. The sweeps added for the other mutant draws leave out
  a RESTART clear against a strobe whose restart waits, and at `L = 2` a TLAST_ERROR event at
  the very edge that takes the clear (`doc/test_plan.rst`).
- The power aim is missed by 0.20 mW (75.20 mW against 75.0). The spare flip-flops' clock pins
  cost up to 0.057 mW.
- The Liberty views carry one clock-to-output arc for each output, so their earliest clock to
  output is later than the block's by up to 26.3 ps at SS and 13.6 ps at FF. The integration
  notes give it as hold margin. The views are written with `sta::clear_sta`, an internal OpenSTA
  command, to drop the drivers after their slews are noted.
- No DRC has been run on the block's GDS merged into a top level, and no chip-level timing run
  has used the views.
- Sign-off's deck runs on 65 of the die's 322 windows. No rule is checked outside them.
- The ECO stage routes over the whole die however few the nets (25 min for 4 nets in `route-16`).
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- `rounding_saturates` in `rtl/mac_lane.sv` repeats the arithmetic of `round_accumulator`, as
  release 1.5's additive patch wrote it. Merging them changes the RTL and needs a new layout.
- One mutant survives in the main draw (a clock-gate enable of the result store), and one in the
  draw of seed 3 (a result-store entry gate on the inverted clock). Neither changes a port in a
  sequence that the specification allows. `scripts/check_survivors.sh` checks the condition
  that keeps the first harmless in every bench run, and that of the codebook take, a survivor of
  an earlier draw (`doc/test_plan.rst`).

Rebuild cost: `make signoff` took 3 h 08 min at 8 threads in `route-17`, with a CI run and
other simulations sharing the machine. The stages to the final database took 1 h 30 min (22.4 GB
peak in detailed routing), the ECO and views 50 min (23.6 GB peak, in the ECO's detailed routing)
and the checks 48 min. Two routing runs cannot share a 48 GB machine.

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
| `make ci` | the test command: `make sources`, then `signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants`, the reset, latency and survivor simulations on the same sources, and `make ci-flow`; it ends with the count of steps that passed and failed |
| `make sources` | copies the locked `model/` and `tb/` into `build/src` and applies `patches/model.patch` and `patches/tb.patch`; `design.json` lists the copies |
| `make ci-flow` | synthesis through global placement, the flow's constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | the flow through detailed placement, with a timing report |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF, SDC, bit-slice script), read back by `scripts/check_views.tcl` |
| `make views-update` | copies the LEF and the four Liberty views from `build/views` into `views/`, which the sign-off compares with the next build |
| `make signoff` | every stage from a clean build to GDS, the ECO and the views, then `make signoff-checks`; it fails if any step failed |
| `make signoff-checks` | `make sources`, `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF, the spare cells, the views against flat timing and against the GDS, and the chip-level routing trial among them |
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
| `model/` | the bit-exact reference model (locked) and the model of the 64x256 SRAM |
| `tb/` | the self-checking testbench (locked) |
| `patches/` | the changes to the locked model and testbench since the lock (ID version 2, the runs `saturated` and `start_settings`, and the checks in five runs that catch the mutants of the draws of seeds 1 to 3, and the late-start frames of `test=backpressure`) |
| `tests/` | the project's own simulations (reset, latency, scan, survivor checks) |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | the ORFS configuration and the Tcl hooks (floorplan, power grid, M7 reservation, scan, bit slices, spare cells, hand-off views) |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration `mimo_decoder.toml`, release 1.5's configuration and locked limits (`mimo_decoder_eco.*`), and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |
| `views/` | the LEF abstract and the four Liberty views of the released layout, written by `flow/views.tcl` (`make views`, `make views-update`) |
| `eco/` | release 1.5's metal-only change on release 1.4's spares: its RTL patch, the connections, the scripts that make and route them, its flow settings, design file and Liberty views. No target builds them, and they run at commit ec80c5a (`make signoff` there rebuilds release 1.4 and then release 1.5) |
