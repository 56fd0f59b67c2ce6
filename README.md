# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq with the M5 to M9 supply straps hidden](doc/images/rdoq_routed.png)

*Routed and repaired `rdoq` (263.5 x 188.2 um) of run `m2v`, drawn by `flow/image.tcl` with the M5 to M9
layers hidden: the survivor and index banks along the east edge, the context macros at the north edge, the
process-monitor keep-out on the south edge, and the signal routing on M2 to M4 over the cells.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the design
review's findings and their tests are in `doc/design_review.rst`, and the integration notes for the SoC are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the
specification's *RTL freeze* section).

The last `make signoff` from a clean checkout is run `signoff-c2` (commit 4bff429, SIGNOFF FAIL on hold and
data slew; `runs/signoff-c2.rst`, `runs/signoff.csv`). The flow has changed since, and no `make signoff` of
the current commit has run. The latest routed build is run `m2v`, built stage by stage (`runs/route-m2v.rst`):
the placement and clock tree of earlier commits (place-s1, grt-collapse2), the power grid rebuilt with the
thinner V1 rows of commit 9cc026f, and detailed routing and the ECO stage of that commit with delay cells
(`RDOQ_ECO_MOVES="vt insert"`, the default since the commit after 40f5023). Its sign-off, run on the repaired database with
the locked limits beside it but not recorded in `runs/signoff.csv`, gave **SIGNOFF FAIL** with 25 checks passed. `routing` and `drc` failed on two corner-to-corner spacing violations, both on nets that the ECO routed again, and `slack` and `electrical` failed only on their pending rows, which had nothing left under them and are removed. The table gives
m2v's figures unless another run is named.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: +7.9 ps in the flow's timing before and after the ECO; sign-off setup met in both modes | sign-off `slack`, m2v |
| hold at SS, TT and FF | 0 | met: +5.1 ps SS, +6.2 ps TT, +1.5 ps FF in both modes (signoff-c2: -12.7 ps SS) | sign-off `slack`, m2v |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | sign-off `bench` |
| cost latency | 12 cycles | 11 | sign-off `bench` |
| die area | at most 49,582 um2 | 49,581.7 um2 (263.466 x 188.190 um) | outline |
| starting utilization | 53% | 52.95% (place-s1); 52.92% with the scan_in buffers and the fanout limit (place-n1) | `make check-floorplan` |
| SLVT share | at most 28% | 19.10% | `make check-slvt`, m2v |
| skew, core domain | 80 ps | met: 63.5 ps SS, 41.0 TT, 38.2 FF (signoff-c2: 87.8 ps SS) | `make check-skew`, m2v |
| static IR drop | 2.5% | 1.90% VDD and 1.78% VSS (estimate, typical-only macro views) | sign-off `ir`, m2v |
| clock pin slew at TT | 60 ps | met | sign-off `clocks`, m2v |
| data slew, capacitance | 0.32 ns | met: no pin over (signoff-c2: 136 pins, 0.4353 ns) | sign-off `electrical`, m2v |
| routing, DRC, LVS | clean | miss: 2 corner-to-corner spacing violations (M2, M3) on nets that the ECO routed again; LVS passes | sign-off `routing`, `drc`, `lvs`, m2v |
| clock trunks on M5 and M6 | rules check | miss: 1,068 shapes on M1 to M4 beyond pin access, 34 nets on M7 | `make check-rules`, m2v |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan`, m2v |
| coverage | 90% of lines and branches | 98.9% lines, 98.9% branches | sign-off `coverage` |
| detailed router memory | under 40 GB, no swap | 35.8 GB at 14 threads, swap never touched (route-s2: 47.9 GB) | route-m2v |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Testbench: twelve runs, all passing against the model on RTL and on the synthesized and final netlists
  (sign-off `gatesim`); coverage and mutants pass, both in CI.
- Constraints for the `func` and `shift` modes; in shift mode the functional clk/pclk crossings keep the
  functional bound.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching with a buffer at every scan_in port; timing met at
  placement. The placer's buffer trees are limited to a fanout of 40, after the rate region decode of
  `pd_d` (1,252 loads) had a last buffer of 112 loads over the slew limit (`runs/closure-n1.rst`).
- Power grid with an M8 and M9 mesh at 5.4 um, M7 pairs in every second band period, M5 straps over the
  macros (run `ir-g1`) and the M1 to M2 rail vias at a 0.54 um pitch.
- Detailed routing in 35.8 GB: the rail vias at the minimum pitch were 4.25 million cuts, which every routing
  region of a group copied (`runs/drt-memory.rst`).
- Steps after global routing: data slew repaired with a margin before and after the last timing repair, and
  the scan_in links' hold judged on the global routes.
- ECO stage: threshold-voltage swaps with hold judged at both corners, and delay cells whose nets alone are
  routed again (`"vt insert"`; in m2v 11 cells and 22 nets in 2.5 minutes, no other net's wires changed).
- Hand-off views (`make views`) with their two own checks, and the integration notes.

Open:

- DRC: m2v's sign-off found two corner-to-corner spacing markers (M2.S.6 and M3.S.6) in the windows that
  the deck drew, one beside a delay cell of the ECO. The ECO's route session routes its nets against the held
  wiring and reported no violation. Until this is mended the ECO stays in its swap-only mode by default.
- Clock trunk layers (own check `check-rules`): the detailed router leaves the M5/M6 guides. Routing the
  trunks alone with M2 to M4 open only around their pins (trial A, `runs/trunk-route.rst`, scripts in
  `flow/trunk/` that the flow does not call) took the M7 nets to 0 and the low-layer shapes to 610.
- Skew with the current defaults: the gate collapse of the clock stage is off since run n1, where it
  loaded an ICGx1 to 554 ps of slew. With it off, run n2 measured 69.2 ps at the tree stage and 71.9 ps on
  global-route parasitics; not routed.
- No `make signoff` of the current commit; it is the next run, and it ends in `make views`.
- Sign-off loads each macro with its Liberty power plus the specification's IR figure (3.0 mW per 256x64,
  1.5 mW per 64x64), so the macros' share of the drop is counted about twice.
- The testbench runs `pclk` at 2.5 ns during bulk context loads; the design is about 2.9 times the
  requirements' 50,000 instances (see the specification's *Size* section).

## Building and testing

The project needs these tools and packages:

- `signoff`, the project's sign-off command, on `PATH` (only its `SIGNOFF PASS` counts as signed off);
- OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, KLayout (and its Python module
  in `$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with NumPy;
- Debian's `libjemalloc2`, which the detailed router is run with (under glibc's allocator it held 30 GB by 30%
  of its first pass and kept growing), and `make`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check; prints `N passed, N failed`; a full `.ci/run` on a fresh clone of commit 2617e59 took 1,241 s (20.7 min) with nothing else running (run ci-u; 1,617 s for c6492aa with other runs loading the machine) |
| `make synth`, `make floorplan`, `make place` | the flow through placement, into `build/flow/` |
| `make cts`, `make route`, `make final`, `make eco` | the later stages; detailed routing runs with `libjemalloc2` preloaded |
| `make grt-post`, `make route-step`, `make eco-step` | one step on a database already built: the steps after global routing, detailed routing onwards, the ECO stage (`RDOQ_ECO_MOVES=vt` for threshold-voltage swaps alone, `"vt insert"` to add delay cells after them) |
| `make views` | the hand-off views from the ECO stage's database into `build/views/`: merged GDS, abstract LEF, netlists, SPEF, stand-alone SDC and Liberty models at SS, TT and FF (see `doc/integration.rst`) |
| `make check-views`, `make check-views-bad` | the project's checks of the abstract and of the timing models, and each check seen failing on a view made bad on purpose |
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks, then the views and their checks; 4 h 43 min in run signoff-c1 and 5 h 36 min in signoff-c2 |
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
| `flow/` | synthesis, floorplan, power grid, scan, placement and later stages, over OpenROAD-flow-scripts; `flow/views/` writes the hand-off views; `flow/trunk/` holds the clock trunk routing trial, which the flow does not call yet |
| `scripts/` | the project's own checks (among them `check_lef.py` and `check_liberty.py` for the views), and `trunk_guides.py`, a diagnostic of the clock trunks against the global-route guides |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
