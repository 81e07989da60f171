# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run `route-1` (west on the left, supply nets hidden).
Flip-flops are coloured by unit: lanes green, phasor rotator yellow, result store cyan,
corner-turn writer magenta, reader red, codebook dark green, control purple, frame control blue.
Other logic is grey. The codebook SRAMs sit against the north edge, the corner-turn banks in two
rows in the east, with the bank data registers in the channels between facing banks.

## Targets

Every figure below comes from run `route-1-eco` (`runs/eco_1.rst`): the RTL of commit 525c7ac
taken to GDS in `route-1`, then the scripted ECO stage (`flow/eco.tcl`, `flow/eco_grid.tcl`), and
the full `signoff run` on the result, whose figures stand in `runs/signoff.csv`. The block is not
signed off. That run gave SIGNOFF OPEN: 26 checks passed, and the two open rows of
`signoff/pending` are the VDD drop and a `tool:` row for the command's RTL reader.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +22.9 ps | yes |
| Setup, shift | slack >= 0 | +2.16 ns at SS | yes |
| Hold at SS | slack >= 0 | +21.5 ps func, +20.8 ps shift | yes |
| Hold at FF | slack >= 0 | +7.5 ps func, +4.6 ps shift | yes |
| SLVT share | <= 25% of cells | 0.63% (`check_cells.tcl`) | yes |
| Static IR drop | <= 3% per rail | VDD 3.10%, VSS 2.13% with the feed of the integration notes | no |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none of 3,008 M7 shapes on a reserved track (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| DRC, LVS | clean | clean (the deck samples 65 of 322 windows) | yes |
| Placed cells | about 50,000 | 57,836 after the clock tree, repair and ECO | |
| Starting utilization, outline | 52%, 1.6:1 | 52.8%, die 221.184 x 138.24 um | yes |

Other figures of the same run: 74.9 mW on the sustained workload (58.9 mW of it in the SRAMs),
clock latency 326 ps, skew 91 ps, clock-pin slew 23 ps at typical, port skew 47 ps.

## Status

Closed: the specification and interface, the reference model and testbench (ten runs, 100% of
lines and branches, 28 of 30 and 19 of 20 mutants caught), the RTL of every unit, the
constraints for both modes, the flow to GDS with scan, bit slices, the clock tree, routing and
the ECO stage, the hand-off views, and the project's own checks, all of which pass on
`route-1-eco`.

Open, each in `signoff/pending`:

- VDD static drop 3.10% against 3%, at bank 3 on the east edge (`runs/ir_feed.rst`).
- `tool:` the command's RTL reader stops on the register arrays written per element on gated
  clocks, which the flow reads with `--no-implicit-memories`. Equivalence of the final netlist
  with synthesis and the bench on both netlists pass in its place.

Known weaknesses: the bit-slice flops are held FIRM through timing repair, so repair cannot
resize them; three mutants survive and are argued harmless, not proved; the hand-off views
(`build/views`) were written from `route-1-eco` stage by stage and not loaded into another tool;
`make signoff` has not been run end to end from a clean checkout, only its stages one by one.

RTL freeze: the RTL is frozen at commit 525c7ac. Later RTL changes need a reason from a report,
a review or a failing test. The frozen outline comes from 6,611 um2 of synthesized standard
cells and 8,730 um2 of SRAMs at 52% utilization and 1.6:1: die 221.184 x 138.24 um (30,576 um2),
core 216.864 x 133.92 um (29,042 um2) inside a 2.16 um margin, derived in `flow/floorplan.tcl`
from a synthesis of the carry-save lane just before its last edits. `route-1` starts at 52.8%.

The constraints set no clock-slew limit of their own (`set_max_transition -clock_path`), so
the project measures none. signoff's clock check holds the clock pins to 60 ps at typical and
reads 23 ps.

## Using the repository

The tools the project needs are the machine's `signoff` command (the sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants`, the reset and latency checks, and `make ci-flow` |
| `make ci-flow` | synthesis through global placement, the flow's constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | the flow through detailed placement, with a timing report |
| `make eco` | the post-route ECO and the power-grid patch, writing `6_eco.odb` and `6_eco.gds` |
| `make signoff` | every stage from a clean build to GDS, the ECO and the views, then `signoff run` and the project's own checks |
| `make views` | the hand-off views in `build/views`: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |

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
