# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq, run route-s2](doc/images/rdoq_routed.png)

*Routed `rdoq` (263.5 x 188.2 um), run `route-s2`, whose wires the ECO run `eco-s2` keeps, drawn by `make images`.*

![Placed layout of rdoq: lane 0's banks along the north-east edge, lane 1's along the south-east edge, the context macros at the north edge and the keep-out on the south edge](doc/images/rdoq_placed.png)

*Cell density of the placed `rdoq`, run `place-s1`.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the design
review's findings and their tests are in `doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the
specification's *RTL freeze* section). The latest database, run `eco-s2` (flow variant `s2-eco`), is route-s1's placement and clock tree
(`place-s1`, `cts-s1`, built from synthesis in an empty build folder at flow commit b9bebcf), taken through the
steps that now end global routing (run `grt-mend11`), a detailed route that converged to no violation (run
`route-s2`, 105 min) and the ECO stage in its threshold-voltage mode, which swapped 26 cells and left every
wire in place (commit 86e1a21). The whole `signoff run` in both modes on it ends **SIGNOFF OPEN with 27 checks passed and one open, `clocks`** and is
recorded in `runs/signoff.csv`; the project's own checks ran on the same database. It was built stage by stage
with the Makefile's targets, not by `make signoff` from a clean checkout. Figures below come from that run
unless another is named.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: +9.4 ps func SS, worst of both modes and corners | sign-off `slack`, eco-s2 |
| hold | 0 | met: +1.8 ps func SS, +2.8 ps FF; shift mode the same | sign-off `slack`, eco-s2 |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | bench `workload` |
| cost latency | 12 cycles | 11 | bench `workload` |
| starting utilization | 53% | 52.95% | place-s1 |
| SLVT share | at most 28% | 18.90% | `make check-slvt`, eco-s2 |
| skew, core domain | 80 ps | 89.0 ps SS (miss), 62.1 TT, 49.1 FF | `make check-skew`, eco-s2 |
| static IR drop | 2.5% | 1.89% VDD, 1.71% VSS at 80.0 mW (estimate, typical-only macro views) | sign-off `ir`, eco-s2 |
| clock pin slew at TT | 60 ps | 61.9 ps on 5 of 18,847 pins (miss) | sign-off `clocks`, eco-s2 |
| data slew | 0.32 ns | no pin over; worst 0.2843 ns at SS | sign-off `electrical`, eco-s2 |
| routing, DRC, LVS | clean | pass: no router or checker violation, the GDS traced without a short or open | sign-off `routing`, `drc`, `lvs`, eco-s2 |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan`, eco-s2 |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Testbench: twelve runs, all passing against the model on RTL and on the synthesized and final netlists
  (sign-off `gatesim`); coverage and mutants pass, both in CI.
- Constraints for the `func` and `shift` modes; in shift mode the functional clk/pclk crossings keep the
  functional bound.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching; timing met at placement.
- Power grid with an M8 and M9 mesh at 5.4 um, M7 pairs in every second band period and M5 straps over the
  macros (run `ir-g1`).
- Clock tree with the macros on the register tree beside their pins; global route without overflow.
- Steps after global routing (`flow/grt_post.tcl`): data slew repaired 20% below the limit and the scan ports'
  first links given 20 ps of hold, then timing repaired again (runs `grt-mend1` to `grt-mend11`). The 33 data
  pins over the slew limit and the scan port hold miss of route-s1 are gone.
- Detailed routing converges: 31,426 violations after the first pass, none after the seventh (run `route-s2`).
- ECO on the routed database by threshold-voltage swaps (`make eco-step RDOQ_ECO_MOVES=vt`): 25 cells to SLVT
  for setup and one to a slower flavour for hold, with no change of footprint or wire (run `eco-s2`).

Open:

- Clock pin slew: 5 of 18,847 register clock pins reach 61.9 ps at TT against 60 (sign-off `clocks`, the one
  open sign-off item). The clock stage sizes tree buffers for 55 ps at SS on placement estimates; the routed
  wires came out longer. A trial that sized and split leaf buffers after global routing left 65 pins over
  the target and broke hold (run `grt-mend9`), so it was not kept.
- Core skew 89.0 ps at SS against 80 (own check `check-skew`); the latest registers are the context store's
  shadow entries.
- Clock trunk layers (own check `check-rules`): 1,056 trunk shapes on M1 to M4 lie more than 1 um from a pin of
  their net, and 39 trunk nets have wires on M7. Global routing keeps the trunks on M5 and M6; the detailed
  router leaves them. The M7 bands and the padding pass. The measured report is `runs/rules-eco-s2.rst`.
- `make signoff` as one command from a clean checkout has not been run. The detailed router's memory peaks at
  about 47 GB at every thread count, which leaves almost nothing on a 48 GB machine; the route-s2 run had a
  16 GB swap file that it never used, and a first attempt without one was stopped by a memory watch.
- Sign-off loads each macro with its Liberty power plus the specification's IR figure (3.0 mW per 256x64, 1.5 mW
  per 64x64), so the macros' share of the drop is counted about twice.
- The testbench runs `pclk` at 2.5 ns during bulk context loads; the design is about 2.9 times the
  requirements' 50,000 instances (see the specification's *Size* section).

## Building and testing

The project needs the machine's EDA tools on `PATH`: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the model's tests, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check; prints `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow through placement, into `build/flow/` |
| `make cts`, `make route`, `make final`, `make eco` | the later stages; detailed routing runs with `libjemalloc2` preloaded and peaks at about 47 GB |
| `make grt-post`, `make route-step`, `make eco-step` | one step on a database already built: the steps after global routing, detailed routing onwards, the ECO stage (`RDOQ_ECO_MOVES=vt` for threshold-voltage swaps alone) |
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks; about five and a half hours, and detailed routing needs about 48 GB with swap behind it |
| `make own-checks` | the project's own checks on the latest database (scan, four-state reset, skew, SLVT share, rules) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates the testbench's vectors in `tests/cases/` from the model |
| `signoff run signoff/rdoq.toml --only lock,design,bench` | the testbench on the RTL |

`build/` is a scratch folder; every result in it is rebuilt by `make` from the committed files.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macros' simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model, the fractional-bit table generator and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, power grid, scan, placement and later stages, over OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
