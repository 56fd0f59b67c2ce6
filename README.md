# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq, run signoff-c1](doc/images/rdoq_routed.png)

*Routed and repaired `rdoq` (263.5 x 188.2 um) of run `signoff-c1` (`make signoff` from a clean checkout), drawn by `flow/image.tcl` as `make images` does.*

![Placed layout of rdoq: lane 0's banks along the north-east edge, lane 1's along the south-east edge, the context macros at the north edge and the keep-out on the south edge](doc/images/rdoq_placed.png)

*Cell density of the placed `rdoq`, run `place-s1`.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the design
review's findings and their tests are in `doc/design_review.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the
specification's *RTL freeze* section).

The latest build is run `signoff-c2`: commit 4bff429, which turned the clock reach mend on, built with one
command, `make signoff`, in a clean checkout beside the locked limits: synthesis, placement, clock tree, global
and detailed route (no violation after seven passes), the ECO stage, GDS, then sign-off and the own checks
(`runs/signoff-c2.rst`). Its verdict is **SIGNOFF FAIL**: the clock pin slew that run `signoff-c1` left open
now passes, but hold misses by 12.7 ps on one scan input and data slew by up to 0.115 ns on 136 pins, two
misses that signoff-c1 (commit 83cba6d, the mend off) did not have. Both are now in `signoff/pending`, with
their causes, which lie in the flow's steps and not in the mend. `runs/signoff.csv` is signoff-c2's record.
Later commits add two clock tree mends that are off by default, a diagnostic script and records; they do
not change what `make signoff` builds. Figures below come from signoff-c2 unless another run is named.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: +9.1 ps after the ECO (signoff-c1: +13.9 ps) | sign-off `slack`, signoff-c2 |
| hold | 0 | miss: -12.7 ps SS, -3.7 ps TT on `scan_in[5]`; -3.7 ps FF on `coef_data[33]` (signoff-c1: +1.8 ps SS, +3.5 ps FF) | sign-off `slack`, signoff-c2 |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | sign-off `bench` |
| cost latency | 12 cycles | 11 | sign-off `bench` |
| starting utilization | 53% | 52.95% | place-s1 (the placement of both make signoff runs is the same bit for bit) |
| SLVT share | at most 28% | 18.93% | `make check-slvt`, signoff-c2 |
| skew, core domain | 80 ps | 87.8 ps SS (miss), 63.2 TT, 51.5 FF | `make check-skew`, signoff-c2 |
| static IR drop | 2.5% | 1.89% and 1.71% at 80.0 mW (estimate, typical-only macro views) | sign-off `ir`, signoff-c2 |
| clock pin slew at TT | 60 ps | met: worst 47.2 ps, none of 18,847 pins over (signoff-c1: 64.8 ps on 5 pins) | sign-off `clocks`, signoff-c2 |
| data slew | 0.32 ns | miss: 136 pins over at SS, worst 0.4353 ns (signoff-c1: none over, worst 0.3147 ns) | sign-off `electrical`, signoff-c2 |
| routing, DRC, LVS | clean | pass: no router or checker violation, the GDS traced without a short or open | sign-off `routing`, `drc`, `lvs`, signoff-c2 |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan`, signoff-c2 |
| coverage | 90% of lines and branches | 98.9% lines, 98.9% branches | sign-off `coverage` |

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
- Clock tree with the macros on the register tree beside their pins, and the clock reach mend
  (`flow/clock_reach.tcl`): no register farther than 40 um from its leaf buffer. The routed clock pin slew
  passes sign-off (signoff-c2; runs `cts-reach1` to `cts-reach6`, `grt-reach6`).
- Global route without overflow; steps after it repair data slew with a margin and timing again
  (`flow/grt_post.tcl`).
- Detailed routing converges: 30,573 violations after the first pass, none after the seventh (signoff-c2).
- ECO on the routed database by threshold-voltage swaps, with no change of footprint or wire (`make eco-step`,
  vt mode by default).
- `make signoff` from a clean checkout to GDS, sign-off and own checks (runs signoff-c1 and signoff-c2);
  placement and clock tree repeat the stage-by-stage runs bit for bit.

Open:

- Hold (sign-off `slack`): `scan_in[5]` drives the first scan input of its chain with no buffer and misses
  by 12.7 ps at SS. The scan_in ports are stitched after the placer buffers the ports, so a scan_in port has
  a buffer only where a later repair puts one (in signoff-c1 all eight had one); the steps after global
  routing give the scan ports' links 20 ps of hold but judge it on placement estimates. `coef_data[33]` to
  `u_lane[1].u_front_end.skid_tail[1]` misses by 3.7 ps at FF. The ECO stage's threshold-voltage mode had
  nothing left to swap.
- Data slew and port buffers (sign-off `electrical`): 136 pins over 0.32 ns, worst 0.4353 ns, mostly the
  113 loads of one BUFx10 net. The net was already over the limit on global-route parasitics after the
  stage's last timing repair, which resized 203 cells and removed a buffer; the slew repair runs before that
  repair only. `port_buffers` fails on `scan_in[5]` (above).
- Core skew 87.8 ps at SS against 80 (own check `check-skew`). The latest registers are the context store's
  shadow entries: behind their clock gates the tree builder put a buffer that feeds two more, and the gate
  advancing had loaded one trunk buffer with 23 pins at 88 to 100 ps of slew (`runs/cts-balance.rst`). Two
  mends, both off by default, take the register skew to 47.7 ps at the tree stage and to 61.8 ps on
  global-route parasitics (against 81.2 ps; runs `cts-collapse1`, `cts-collapse2`, `grt-collapse2`):
  `RDOQ_BALANCE_COLLAPSE_FANOUT=4` (a late gate drives its tree's second level) and `RDOQ_CLOCK_SLEW_TREE=1`
  (slew sizing at the tree's own pins). They have not been detail-routed.
- Clock trunk layers (own check `check-rules`): 1,018 trunk shapes on M1 to M4 lie more than 1 um from a pin
  of their net, and 33 trunk nets have wires on M7 (`runs/rules-signoff-c2.rst`). Global routing keeps the
  trunks on M5 and M6 but for 72 M4 spans on 32 nets; the detailed router leaves the guides, and did so
  too with every other net removed (`runs/trunk-guides.rst`, `scripts/trunk_guides.py`). The M7 bands and
  the padding pass.
- The detailed router's memory peaks at about 46 to 48 GB at 14 threads, which leaves almost nothing on a
  48 GB machine; both make signoff runs had a 16 GB swap file behind them. A machine without swap may lose
  this step.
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
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks; 4 h 43 min in run signoff-c1, about 5 h 35 min in signoff-c2 with trials beside it, and detailed routing needs about 48 GB with swap behind it |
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
| `scripts/` | the project's own checks, and `trunk_guides.py`, a diagnostic of the clock trunks against the global-route guides |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
