# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq, run route-d3](doc/images/rdoq_routed.png)

![Placed layout of rdoq: lane 0's banks along the north-east edge, lane 1's along the south-east edge, the context macros at the north edge and the keep-out on the south edge](doc/images/rdoq_placed.png)

*Cell density of the placed `rdoq` (263.5 x 188.2 um), run `place-h3r`, drawn by `make images`.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the design
review's findings and their tests are in `doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the
specification's *RTL freeze* section). The first full pass reached GDS and a whole `signoff run` in both modes,
but its detailed routing ran one pass only and left 42,769 router violations, so the layout is not clean. Figures
come from RTL commit 860c0eb and flow commit 156ac13: the bench from `signoff run`, the layout from runs
`place-h3r`, `cts-r1`, `grt-r1` and `route-d3` (`runs/runs.csv`), and sign-off from the whole run recorded in
`runs/signoff.csv`.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | setup -26.6 ps, 40 endpoints (func SS) | sign-off run on route-d3 |
| hold | 0 | -10.1 ps func FF; -297.8 ps in shift (pclk to clk synchronizer) | sign-off run on route-d3 |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | bench `workload` |
| cost latency | 12 cycles | 11 | bench `workload` |
| starting utilization | 53% | 52.95% | place-h3r |
| SLVT share | at most 28% | 18.85% | `make check-slvt`, route-d3 |
| skew, core domain | 80 ps | 83.3 ps SS (miss), 60.2 TT, 50.2 FF | `make check-skew`, route-d3 |
| static IR drop | 2.5% | 8.34% VDD, 7.78% VSS (miss) | sign-off `ir` |
| routing | clean | 42,769 violations after one pass (miss) | route-d3 |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan` |


Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Testbench: eleven runs, all passing against the model; coverage and mutants pass, both in CI.
- Constraints for the `func` and `shift` modes; sign-off configuration; CI through placement.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching; timing met at placement.
- Clock tree with the macros on the register tree, late clock gates moved up and early ones delayed; global
  route without overflow, clock trunks on M5 and M6; timing repaired at both corners.

Open:

- Detailed routing ran its first pass only (42,769 violations; each later pass takes over an hour here and
  38 GB or more), so `routing`, `drc` and `lvs` fail. M2 carries most violations: the next pass needs M2
  relieved (layer adjustment, padding) before routing to convergence, then the ECO stage.
- The ECO stage (`flow/eco.tcl` with the scan hold mend) has not run on a routed database.
- Gate-level simulation: the `apb` run fails on both the synthesized and the final netlist; the cause is not
  found yet and stands as a listed miss.
- Static IR drop 8.3% against 2.5%; shift-mode hold between pclk and clk; clock slew 99 ps at TT; skew 83.3 ps
  at SS. Every miss is in `signoff/pending`.
- The whole sign-off run was made from the build folder stage by stage, not by `make signoff` from a clean
  checkout, and before `signoff/pending` was brought up to date from it, so its recorded verdict also counts
  the stale rows.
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
