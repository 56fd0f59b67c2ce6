# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Placed layout of rdoq: lane 0's banks along the north-east edge, lane 1's along the south-east edge, the context macros at the north edge and the keep-out on the south edge](doc/images/rdoq_placed.png)

*Cell density of the placed `rdoq` (263.5 x 188.2 um), run `place-h3r`, drawn by `make images`.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the design
review's findings and their tests are in `doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through placement are complete, and the
placed design meets its clock at the slow corner. The clock tree, routing, GDS and the whole sign-off run are
not finished. Figures come from RTL commit 860c0eb and flow commit 521a5e0: the bench from `signoff run
--only lock,design,bench,coverage,mutants`, the layout from run `place-h3r` (`runs/runs.csv`).

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps setup uncertainty, 5% derate | placed: WNS +7.2 ps, TNS 0 | place-h3r, placement parasitics |
| APB clock | 100 MHz, asynchronous | constrained; no failing path at placement | place-h3r |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | bench `workload` |
| cost latency | 12 cycles after the DC beat | 11 | bench `workload` |
| starting utilization | 53% | 52.95% | place-h3r, `make check-floorplan` |
| SLVT share | at most 28% of instances | 19.4% of all instances, taps included | place-h3r |
| scan | 8 balanced chains, full scan, clock gating | 8 chains of 2,257 to 2,258 flops, 1 lockup latch | place-h3r |
| skew, core domain | 80 ps or less | 89.1 ps at SS (miss), 68.3 at TT, 60.3 at FF, on the trial tree of place-h1r at global route | run grt-h1t, `make check-skew` |
| static IR drop | 2.5% per rail | not measured: no routed database yet | |
| port budgets | coefficients 470 ps in, levels and costs 530 ps out, bins 620 ps, APB 5 ns | constrained; `signoff run --early` passes lock, sdc, constrained, exceptions | placed database |
| size | about 50,000 instances | 143,845 cells synthesized, 152,773 placed instances with taps | see the specification's *Size* section |
| manufacturability rules | M7 bands free, clock trunks on M5 and M6, padding | padding and band blockages held at placement; wire checks need routing | `make check-floorplan` |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2.
- Testbench: eleven runs, all passing against the model; coverage and mutants pass.
- Constraints for the `func` and `shift` modes; sign-off configuration; CI through placement.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching; timing met at placement.

Open:

- Clock tree, routing, GDS and the whole `signoff run` in both modes; every check that needs them is listed in
  `signoff/pending`. The stage scripts exist (`make cts route final eco signoff`). On the earlier placement
  `place-h1r` the clock tree and global route ran: no overflow, clock trunks on M5 and M6, but setup -56 ps
  and hold -49 ps at FF with global-route parasitics, and 89 ps of skew at SS against 80 (runs `cts-h1r`,
  `grt-h1r`, `grt-h1t`). A detailed-routing trial on an older netlist used 30 GB at 30% of its first pass and
  was stopped (run `route-trial`); detailed routing needs the machine to itself.
- The project's own checks that need a routed database (skew, the rules check's wire checks).
- RTL freeze is not declared yet.
- The design is about 2.9 times the requirements' 50,000 instances; the specification's *Size* section gives
  the reason.
- The testbench runs `pclk` at 2.5 ns during bulk context loads and read-backs to stay within the run-time
  budget; every APB protocol and reset test runs at 10 ns.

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
