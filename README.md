# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq, run route-s1](doc/images/rdoq_routed.png)

*Routed `rdoq` (263.5 x 188.2 um), run `route-s1`, drawn by `make images`.*

![Placed layout of rdoq: lane 0's banks along the north-east edge, lane 1's along the south-east edge, the context macros at the north edge and the keep-out on the south edge](doc/images/rdoq_placed.png)

*Cell density of the placed `rdoq`, run `place-s1`.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the design
review's findings and their tests are in `doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the
specification's *RTL freeze* section). The latest full pass (`place-s1`, `cts-s1`, `grt-s1`, `route-s1`) was built
in a fresh build folder from synthesis to GDS at flow commit b9bebcf, stage by stage with the Makefile's targets.
Its detailed routing ran two router passes and left 3,551 router violations, and the ECO stage was not run on
it. The whole `signoff run` in both modes on that database is recorded in `runs/signoff.csv`; the project's own
checks ran on the same database. Figures below come from that run unless another is named.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | setup met in both modes at both corners | sign-off `slack`, route-s1 |
| hold | 0 | -0.27 ps at FF on one scan input (miss); shift mode met | sign-off `slack`, route-s1 |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | bench `workload` |
| cost latency | 12 cycles | 11 | bench `workload` |
| starting utilization | 53% | 52.95% | place-s1 |
| SLVT share | at most 28% | 18.80% | `make check-slvt`, route-s1 |
| skew, core domain | 80 ps | 86.4 ps SS (miss), 62.7 TT, 50.9 FF | `make check-skew`, route-s1 |
| static IR drop | 2.5% | 1.89% VDD, 1.71% VSS at 80.0 mW (estimate, typical-only macro views) | sign-off `ir` |
| clock pin slew at TT | 60 ps | 61.1 ps on 1 of 18,847 pins (miss) | sign-off `clocks` |
| routing | clean | 3,551 router violations after two passes (miss) | route-s1 |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan` |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Testbench: twelve runs, all passing against the model on RTL and on the synthesized and final netlists
  (sign-off `gatesim`); coverage and mutants pass, both in CI. The `apb` run had read context words it never
  loaded and passed on RTL only because the simulator zeroed the macros; it now loads them and runs a second
  time with random initial state.
- Constraints for the `func` and `shift` modes; in shift mode the functional clk/pclk crossings keep the
  functional bound, which closed the -298 ps shift hold miss.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching; timing met at placement.
- Power grid with an M8 and M9 mesh at 5.4 um, M7 pairs in every second band period and M5 straps over the
  macros: static drop 1.89% against 8.34% before (runs `ir-g1` and route-s1).
- Clock tree with the macros on the register tree beside their pins, late clock gates moved up and early ones
  delayed, tree buffers sized for slew; global route without overflow; setup met after routing.

Open:

- Detailed routing: two passes leave 3,551 violations, so `routing`, `drc` and `lvs` fail. The router's memory
  reached 47.9 GB at 14 threads on this 48 GB machine; the next run should use 12 threads and more passes.
- The ECO stage (`flow/eco.tcl` with the scan hold mend) has not run on a routed database. Its detailed routing
  reroutes the whole block (a trial on route-d3's database restarted the first pass from nothing).
- Skew 86.4 ps at SS; one clock pin at 61.1 ps; 33 pins over the 0.32 ns data slew limit; hold -0.27 ps on one
  scan input; clock trunk wires below M5 and above M6 in the rules check. Every miss is in `signoff/pending`.
- `make signoff` as one command from a clean checkout has not been run; route-s1 was built with its stages
  from synthesis in an empty build folder, without the ECO stage.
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
| `make cts`, `make route`, `make final`, `make eco` | the later stages; detailed routing runs with `libjemalloc2` preloaded |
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
