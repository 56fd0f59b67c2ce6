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
specification's *RTL freeze* section). Run `signoff-c1` built commit 83cba6d with one command, `make signoff`,
in a clean checkout: synthesis, placement, clock tree, global and detailed route (no violation after seven
passes), the ECO stage, GDS, then sign-off and the own checks, in 4 h 43 min on 14 threads
(`runs/signoff-c1.rst`). Its verdict is **SIGNOFF OPEN with 26 checks passed and one open, `clocks`**. In the
clean checkout's folder the locked limits were not present, so its `lock` check was not applicable; the same
database was signed off again, unchanged, from a checkout of the same commit with the lock present: SIGNOFF
OPEN with 27 passed (`lock` among them) and `clocks` open, recorded in `runs/signoff.csv`. Figures below come from run signoff-c1 unless another is named.
Later commits add the clock reach mend (off by default) and records; they do not change what `make signoff`
builds.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: +13.9 ps func SS, worst of both modes and corners | sign-off `slack`, signoff-c1 |
| hold | 0 | met: +1.8 ps SS, +3.5 ps FF | sign-off `slack`, signoff-c1 |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | sign-off `bench` |
| cost latency | 12 cycles | 11 | sign-off `bench` |
| starting utilization | 53% | 52.95% | place-s1 (signoff-c1's placement is the same bit for bit) |
| SLVT share | at most 28% | 18.91% | `make check-slvt`, signoff-c1 |
| skew, core domain | 80 ps | 89.7 ps SS (miss), 63.8 TT, 50.4 FF | `make check-skew`, signoff-c1 |
| static IR drop | 2.5% | 1.89% and 1.71% at 80.0 mW (estimate, typical-only macro views) | sign-off `ir`, signoff-c1 |
| clock pin slew at TT | 60 ps | 64.8 ps on 5 of 18,847 pins (miss) | sign-off `clocks`, signoff-c1 |
| data slew | 0.32 ns | no pin over; worst 0.3147 ns | sign-off `electrical`, signoff-c1 |
| routing, DRC, LVS | clean | pass: no router or checker violation, the GDS traced without a short or open | sign-off `routing`, `drc`, `lvs`, signoff-c1 |
| scan | 8 chains, flushed | scan shift simulation passes on the final netlist | `make check-scan`, signoff-c1 |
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
- Clock tree with the macros on the register tree beside their pins; global route without overflow.
- Steps after global routing (`flow/grt_post.tcl`): data slew repaired 20% below the limit, the scan ports'
  first links given 20 ps of hold, then timing repaired again (runs `grt-mend1` to `grt-mend11`).
- Detailed routing converges: 31,378 violations after the first pass, none after the seventh (signoff-c1).
- ECO on the routed database by threshold-voltage swaps, with no change of footprint or wire (`make eco-step`,
  vt mode by default; runs `eco-s2`, signoff-c1).
- `make signoff` from a clean checkout to GDS, sign-off and own checks (run signoff-c1); placement and clock
  tree repeat the stage-by-stage runs bit for bit.

Open:

- Clock pin slew: 5 of 18,847 register clock pins reach 64.8 ps at TT against 60 (sign-off `clocks`, the one
  open sign-off item). Cause: the tree builder leaves registers up to 96 um from their leaf buffer (158 beyond
  40 um), and the worst pins are among them. The clock reach mend (`RDOQ_CLOCK_SINK_REACH=40`,
  `flow/clock_reach.tcl`) left none beyond 40 um, and on global-route parasitics it took the worst clock pin at
  the slow corner from 87.7 to 56.6 ps and the pins over 55 ps from 94 to 4, with setup +0.7 ps after the
  repair (runs `cts-reach1` to `cts-reach6`, `grt-reach6`). It has not been detail-routed or signed off, so
  it is off by default.
- Core skew 89.7 ps at SS against 80 (own check `check-skew`). At the clock tree stage it is 74.7 ps on
  placement estimates; on the routed wires lane 0's traceback `index_buffer` registers arrive earliest and
  the context store's shadow entries latest.
- Clock trunk layers (own check `check-rules`): 973 trunk shapes on M1 to M4 lie more than 1 um from a pin of
  their net, and 40 trunk nets have wires on M7. Global routing keeps the trunks on M5 and M6; the detailed
  router leaves them. The M7 bands and the padding pass. The measured report is `runs/rules-signoff-c1.rst`.
- The detailed router's memory peaks at about 47.7 GB at 14 threads, which leaves almost nothing on a 48 GB
  machine; signoff-c1 ran with a 16 GB swap file and the kernel swapped out about 350 MB. A machine without
  swap may lose this step.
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
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks; 4 h 43 min in run signoff-c1, and detailed routing needs about 48 GB with swap behind it |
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
