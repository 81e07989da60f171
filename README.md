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

Every figure below comes from run `route-1` (`runs/route_1.rst`): the RTL of commit 525c7ac
taken to GDS with the flow files of commit a47eab9 (the record lists the
exceptions), and the full `signoff run` on it. The block is not signed off: the last full run gave SIGNOFF FAIL, and every
miss is a row in `signoff/pending`. The IR figures come from a later `--only power,ir` run on the
same database with the final feed (`runs/ir_feed.rst`).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup at SS with OCV, func | slack >= 0 | +29.6 ps | yes |
| Setup, shift | slack >= 0 | +2,164 ps at SS | yes |
| Hold at SS | slack >= 0 | +17.9 ps (func and shift) | yes |
| Hold at FF | slack >= 0 | -2.6 ps on one core-to-control endpoint | no |
| SLVT share | <= 25% of cells | 0.63% (`check_cells.tcl`) | yes |
| Static IR drop | <= 3% per rail | VDD 3.10%, VSS 2.13% with the feed of the integration notes (`ir-feed-2` on `route-1`) | no |
| Decode latency | <= 28 cycles | 19 cycles (`check_latency.sh`, RTL assertion) | yes |
| Codebook word to all lanes in one cycle, buffers only | structure | 1,024 paths, buffers and inverters only | yes |
| Bit slices within 2 um of their slots after routing | 2 um | 0.000 um over 2,112 flops, held FIRM through repair | yes |
| M7 reservation | no metal on tracks 0, 3, 6 ... | none on 1,152 reserved tracks (`check_m7.tcl`) | yes |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | yes |
| Scan shift through every chain | all 8 chains | pass (`check_scan.sh`) | yes |
| Placed cells | about 50,000 | 57,761 after the clock tree and repair | |
| Starting utilization, outline | 52%, 1.6:1 | 52.8%, die 221.184 x 138.24 um | yes |
| DRC, LVS | clean | LVS pass; 3 DRC markers (V7.M7.EN.1) | no |

## Status

Closed: the specification and interface, the reference model and testbench (ten runs, 100% of
lines and branches, 28 of 30 and 19 of 20 mutants caught), the RTL of every unit, the
constraints for both modes, the flow to GDS with scan, bit slices, the clock tree and routing,
and the project's own checks, all of which pass on `route-1`.

Open, each in `signoff/pending`: hold at FF (-2.6 ps), slew on 11 to 25 pins and four unbuffered
scan ports, the static IR drop on VDD (3.10%), three DRC markers at the ends of the M7 power straps, the
command's RTL reader (a `tool:` row: it cannot read the register arrays, and equivalence and
gate-level simulation stand in), and `runs/signoff.csv`.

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
| `make signoff` | every stage from a clean checkout to GDS and the views, then `signoff run` and the project's own checks |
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
