# mimo_decoder

`mimo_decoder` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. It takes one
range bin at a time from the OFDM demodulator, removes the base-symbol phase code, applies the
bin's 4x4 inverse code matrix to separate the four transmitters, and corner-turns tiles of 128
bins through eight 256x64 SRAMs into virtual-channel-major order for the range-transform engine.
The inverse codebook sits in two 64x256 SRAMs that firmware loads over AXI4-Lite. The block is
hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C. With `LANES = 2` one decoder serves two
receive channels (eight virtual channels), and the SoC carries eight of them.

![Placed block](doc/images/placed.png)

The picture shows the placed block (run `place-lanes2-area`, west on the left). Flip-flops are
coloured by unit: lanes green, phasor rotator yellow, result store cyan, corner-turn writer
magenta, reader red, codebook dark green, control purple, frame control blue. Other logic is
grey. The codebook SRAMs sit against the north edge, the corner-turn banks in two rows in the
east with the bank data registers in the channels between them.

## Targets

Figures come from the run named in `runs/runs.rst` and the commit given. "Open" means not yet
measured on a routed database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | +26.3 ps placed, ideal clocks; -24.9 ps on the final multiply RTL | `place-lanes2-area`, `place-carry-save`; 525c7ac |
| Hold at SS and FF | slack >= 0 | open | |
| SLVT share | <= 25% of cells | 0% placed | `place-carry-save`; 525c7ac |
| Static IR drop | <= 3% per rail | open | |
| Decode latency | <= 28 cycles | 19 cycles | `scripts/check_latency.sh`; 525c7ac |
| Codebook word to all lanes in one cycle, buffers only | structure | open | |
| Bit slices within 2 um of their slots after routing | 2 um | open | |
| M7 reservation | no metal on tracks 0, 3, 6 ... | blocked in the floorplan; open after routing | |
| Throughput | 16 cycles per bin | 16.0, and 16.0 with the sink at half rate | bench `workload`, `half_rate`; 525c7ac |
| Placed cells | about 50,000 | 49,671 | `place-carry-save`; 525c7ac |
| Starting utilization, outline | 52%, 1.6:1 | 52.8%, die 221.184 x 138.24 um | `flow/floorplan.tcl`; 525c7ac |

## Status

Closed: the specification and interface, the reference model and testbench (ten runs, 100% of
lines and branches, 28 of 30 and 19 of 20 mutants caught), the RTL of every unit, the
constraints for both modes, the flow through detailed placement with scan stitched in eight
chains, the bit-slice placement, the four-state reset simulation and the latency measurement.

Open: the clock tree, routing, GDS and the full sign-off run, hold at both corners, the static
IR drop, the hand-off views, and the layout checks that need a routed database (bit-slice
distance, M7 reservation, codebook transfer structure). Nothing is signed off. The RTL is not
frozen yet.

## Using the repository

The tools the project needs are the machine's `signoff` command (the sign-off), OpenROAD-flow-
scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/mimo_decoder.toml --only lock,design,bench,coverage,mutants`, the reset and latency checks, and `make ci-flow` |
| `make ci-flow` | synthesis through global placement, the flow's constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | the flow through detailed placement, with a timing report |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the project's own checks |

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
