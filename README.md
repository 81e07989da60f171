# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

<img src="doc/images/routed.png" alt="Routed block" width="560">

The picture shows the routed block of run `route-4` (west on the left, supply nets hidden).
Flip-flops are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer magenta, reader red, codebook dark green, control purple, frame control blue.
Other logic is grey. The codebook SRAMs sit against the north edge and the corner-turn banks in
two rows in the east, with the bank data registers in the channels between facing banks.

## Release 1.1 (not signed off)

Release 1.1 changes the clock tree, the global route step's margins and the post-route ECO, each
where its cause lies (`runs/route_4.rst`):

- The one clock pin over sign-off's slew limit in release 1.0, `u_codebook.memory_enable[1]/CLK`
  at 61.5 ps at typical, already had that slew on the final database before the ECO
  (`final-6727200`). The tree builder had hung two registers on an upper net of the tree, 140 um
  of wire that drives leaf buffers across a branch. `flow/cts_finish.tcl` now gives each such
  register a BUFx12 of its own, shares each wide upper net's loads with clones of its driver,
  and puts one BUFx12 midway on groups over 45 um from their driver and on the clock ports'
  nets (commit 60166b0; the first tree of release 1.1 split every net to 40 um in series, which
  cost port skew in `route-4`), and both modes' SDCs limit the clock path's transition to 60 ps (derived in the
  specification's clock slew section). `scripts/check_clock_slew.tcl` measures every pin of the
  clock network at SS, typical and FF in both modes, and `make signoff` fails on any over the
  limit.
- The ECO no longer reroutes clock nets. It holds the clock network, resizes no register, routes
  only the nets of its own cells with the flow's router settings, fails on any router marker,
  counts the nets whose wires changed, and times each mode after routing in a session of its
  own. The tree's non-default rules keep the LEF's spacing on M1 and M2, where the router leaves
  every clock pin's access at that spacing; read back from the database those accesses were the
  696 markers of release 1.0's ECO.
- The global route step repairs hold to 14 ps and slew with 10% of margin
  (`flow/grt_prepare.tcl`), from the hold that detailed routing took back on `final-6727200`.

`route-4` is one uninterrupted `make signoff` of commit e3eb430 from a clean clone (build/ an
empty link, HOME empty, 8 threads, no other router running): 2 h 35 min, 26.6 GB peak. It read
SIGNOFF FAIL: 23 checks passed; routing, drc, lvs and clocks failed.

- Routing, DRC and LVS failed on the ECO alone: it wrote its database after
  `extract_parasitics`, which drops the router's patches, so all 85,893 patches were lost.
  Commit a220535 extracts in a separate session. Its rerun on the same build (`route-4-eco2`)
  was cut off when its machine was replaced and left no figure.
- Clocks failed on port skew, 65.7 ps at SS against 45.5 ps (5% of the period): the tree's
  serial splits added up to four levels to some branches, and skew among the flip-flops rose from
  104 to 177 ps. The clock-pin slew, which release 1.0 failed, passed at 25.3 ps.
- The project's clock slew step failed at SS on four buffer inputs of one gated root net, 60.6
  to 64.0 ps against the SDC's 60 ps (register clock pins 31.9 ps). Typical and FF passed.

`signoff run --release` was not run on `route-4`: with checks failing it cannot pass.

## Targets

Every figure below comes from `route-4` (`runs/route_4.rst`, `runs/signoff.csv`), made by the
flow and RTL of commit e3eb430. Slack, drop and power are estimates where they rest on the
typical-only SRAM models: the SRAM arcs are timed through a 10% derate, and the drop and power
carry the specification's SRAM power on top of Liberty's (58.9 mW in the SRAMs, where the
specification gives 28 mW).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +24.6 ps | yes |
| Setup, shift | slack >= 0 | +2.19 ns at SS | yes |
| Hold at SS | slack >= 0 | +27.2 ps func, +31.0 ps shift | yes |
| Hold at FF | slack >= 0, 10 ps aimed at | +11.4 ps func, +11.1 ps shift | yes |
| Clock-pin slew at TT | <= 60 ps | 25.3 ps | yes |
| Clock-path transition, SDC | <= 60 ps at every corner | 64.0 ps at SS on 4 tree buffer inputs; 58.9 ps at TT | no |
| Port registers' clock within 5% of the period of the mean | 45.5 ps | 65.7 ps at SS, 49.3 ps at TT | no |
| Electrical (slew, capacitance, port buffers) | Liberty and SDC limits | pass | yes |
| Static IR drop | <= 3% per rail | 1.52% | yes |
| SLVT share | <= 25% of cells | 0.69% of 54,265 cells (`check_cells.tcl`) | yes |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS, routing | clean | failed: the ECO's lost patches (fixed in a220535) | no |
| Die area | 30,576 to 30,577 um2 | 30,576.5 um2 (221.184 x 138.24 um) | yes |
| Placed cells | about 50,000 | 54,265 after the tree, repair and ECO | |
| Utilization | 52% at the start | 55.6% after routing | |

Other figures of the same run: 74.9 mW on the sustained workload, clock insertion 353 ps mean
(core_clk) and 363 ps (ctrl_clk) at SS, skew 177 ps, 301,519 um of signal wire. Coverage is 100%
of lines and branches, and mutants are caught at 29 of 30 and 19 of 20.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs), the RTL
of every unit (the register arrays recoded as packed arrays so that the sign-off's RTL reader
passes), the constraints for both modes, the flow to GDS with scan, bit slices, the clock tree,
routing and the ECO stage, the power grid (M8 and M9 widened, `runs/ir_grid.rst`), and the
hand-off views with their read-back. One `make signoff` has run from a clean checkout to the end
(`route-4`). The clock-pin slew at typical, open in release 1.0, passes (25.3 ps). Hold at FF is
at least 11.1 ps in both modes. The ECO routes only its own nets (10 and 8 in its two rounds) and
no longer reroutes clock nets.

Open (`signoff/pending` is empty: it was emptied for the release run, and the rows of what
failed are added once the rerun below has read them):

- Port skew at SS and TT (clocks check): the tree's serial splits imbalanced its branches.
  Commit 60166b0 replaces them with clones of the wide nets' drivers and repeaters on far groups
  and the port nets alone (`runs/route_6.rst`): skew among flip-flops 103.9 ps against 173.7 ps
  on the placement estimate, judged at global routing only so far.
- The SDC's 60 ps clock-path limit at SS: four buffer inputs of one gated root net at 60.6 to
  64.0 ps (`clock_slew_slow`). The same tree change addresses it (judged at global routing
  only).
- DRC, LVS and routing of `route-4` failed on the ECO's lost patches; the fix (a220535) has not
  yet been measured: `route-4-eco2` left no figure, and the clean run `route-6` of commit
  60166b0, which carries it and the new tree (`runs/route_6.rst`), is running.
- The bit-slice flops are held FIRM through timing repair, so repair cannot resize them.
- Two mutants survive (a clock-gate enable of the result store and one term of the codebook's
  take). The conditions that keep them harmless are checked in every bench run by
  `scripts/check_survivors.sh`, which the mutant draw cannot run (`doc/test_plan.rst`).
- No hand-off view has been loaded into a chip-level run.

Rebuild cost: `make signoff` of `route-4` took 2 h 35 min at 8 threads: 1 h 17 min to the final
report (56 minutes of it in detailed routing), 58 minutes in the ECO (two rounds of about 25
minutes of routing each, most of it the router's two passes over the whole die), and 20 minutes
for the views and the sign-off steps. The memory peak is 26.6 GB, in the ECO's router, so two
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
| `make eco` | the post-route ECO, writing `6_eco.odb` and `6_eco.gds` |
| `make views` | the hand-off views in `build/views` (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC, bit-slice script), read back by `scripts/check_views.tcl` |
| `make signoff` | every stage from a clean build to GDS, the ECO and the views, then `make signoff-checks` |
| `make signoff-checks` | `signoff run --record` and the project's own checks on the database that the stages left, the clock slew at every clock pin at SS, typical and FF among them |
| `make picture` | the layout picture of the final database, `doc/images/routed.png` |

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
