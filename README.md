# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq with the M5 to M9 supply straps hidden](doc/images/rdoq_routed.png)

*Routed and repaired `rdoq` (263.5 x 188.2 um) of run `signoff-r2`, drawn by `flow/image.tcl` with the M5 to M9
layers hidden: the survivor and index banks along the east edge, the context macros at the north edge, the
process-monitor keep-out on the south edge, and the signal routing on M2 to M4 over the cells.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the design
review's findings and their tests are in `doc/design_review.rst`, and the integration notes for the SoC are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

Every figure below comes from run `signoff-r2`, one `make signoff` of commit bf74f4e from a clean checkout on a
machine with no swap (`runs/signoff-r2.rst`, `runs/signoff.csv`), unless another run is named. Release 1.0 is
the commit that records that run (`doc/release_notes.rst`); it differs from bf74f4e only in records, documents,
the picture and the wording of the pending row, so `make signoff` builds the same block from it. The RTL is
frozen at commit 860c0eb (outline 263.466 x 188.190 um; see the specification's *RTL freeze* section).

The sign-off command gave **SIGNOFF PASS** for `rdoq` on that run's repaired database, with 28 checks passed
(frozen, antenna, rebuilt, levels, faults and record not applicable). The own checks `place-check`,
`check-floorplan`, `check-scan`, `check-xprop`, `check-skew` and `check-slvt` pass on it. The own check
`check-rules` **misses** on the clock trunk layers (1,060 trunk shapes on M1 to M4 beyond pin access, 33 trunk
nets on M7); it was the one row of the pending list, a row of the project's own that the sign-off command does
not judge. The row is now removed: the clock trunk route below, now on by default, passed `check-rules` in run
trunk-obs-1, and the next `make signoff` judges it. Under the release bars, `signoff run --release` on the same database gave SIGNOFF PASS with 29
checks passed, `record` among them (see the release notes). The design is therefore **not signed off**: the
sign-off command passes, but the project's own `check-rules` misses.

Since release 1.0 the flow has a clock trunk route (`flow/trunk/`, `make route TRUNK_ROUTE=1`;
`runs/trunk-escape.rst`). Every trunk pin gets its own escape, a via stack up to a fixed M5 stub, the trunks
are routed on M5 and M6 alone between the stubs, and the other nets are routed with the trunk wiring held as
routing blockages. A rule-check step then routes again the few signal nets in markers against the trunks.
Run `trunk-escape-1` (commit 23897f6) held the trunk wiring as special nets instead: its database passed all
the project's own checks, `check-rules` included, but the sign-off command failed on 130 corner-spacing
markers between signal nets and trunk wires, since the router does not judge corner spacing against special
wires. Routing those signal nets again against the held wiring did not converge (run `trunk-clean-1`). With
the wiring held as blockages (run `trunk-obs-1`, commit bb81ea4, stage by stage from trunk-escape-1's trunk
wiring on signoff-r2's global route) the held route converged to no violation in 31.7 min at a peak of
37.3 GB, the check found one corner and one end-of-line marker against the trunks, and two rounds of the
rule-check step cleared them. Its ECO met timing (setup +5.9 ps at SS, hold +10.7 ps slow and +5.2 ps
fast), and all five own checks pass on its database, `check-rules` included (0 trunk shapes beyond pin
access, 0 trunk nets on M7; core skew 68.3 ps at SS). The ECO's own route rounds, however, hold the other
nets as special wires too and left 5 corner markers between signal nets, and the sign-off command failed
`drc` on one of them (M3.S.6 at 107.45, 95.98 um). `routing` failed on exactly those 5, none of them on a
trunk net, and every other check passed. The ECO's route session now holds the other nets as blockages
too, and `TRUNK_ROUTE` is on by default; until a `make signoff` with both has run, the block's sign-off
figures are signoff-r2's. The ECO stage now shares its route rounds with the trunk route's rule-check step; run on
signoff-r2's routed database, the ECO of commit 28e159d gives the same final database, DEF and netlist as
signoff-r2's own (run `eco-r2x`, `runs/eco-drc.rst`).

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: setup +7.4 ps at SS, +233.0 ps TT, +321.3 ps FF in the functional mode; the shift mode +946.2 ps at SS | sign-off `slack` |
| hold at SS, TT and FF | 0 | met: +6.0 ps SS and +5.8 ps TT (`scan_in[4]` to `u_lane[0].u_front_end.beat[7]`), +2.5 ps FF, in both modes | sign-off `slack` |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | sign-off `bench` |
| cost latency | 12 cycles | 11 | sign-off `bench` |
| die area | at most 49,582 um2 | 49,581.7 um2 (263.466 x 188.190 um) | sign-off `goals` |
| starting utilization | 53% | 52.92% | `make check-floorplan` |
| SLVT share | at most 28% | 19.11% | `make check-slvt` |
| skew, core domain | 80 ps | met: 67.8 ps SS, 51.3 ps TT, 46.4 ps FF (sign-off's own figure 64.2 ps) | `make check-skew` |
| port skew of `clk` at SS | 58.8 ps | met: 25.5 ps | sign-off `clocks` |
| static IR drop | 2.5% | 1.90% VDD and 1.78% VSS (estimate, typical-only macro views) | sign-off `ir` |
| power | estimate | 79.96 mW at TT on the workload | sign-off `power` |
| clock pin slew at TT | 60 ps | met: 51.9 ps | sign-off `clocks` |
| data slew, capacitance | 0.32 ns, Liberty limits | met: worst 0.2883 ns, no pin over | sign-off `electrical` |
| routing, DRC, LVS | clean | met: no router violation, no DRC marker in the 103 of 513 windows that the deck drew, LVS passes | sign-off `routing`, `drc`, `lvs` |
| clock trunks on M5 and M6 | rules check | miss: 1,060 shapes on M1 to M4 beyond pin access, 33 nets on M7; the reserved M7 bands and the padding pass | `make check-rules` (`runs/rules-signoff-r2.rst`) |
| scan | 8 chains, flushed | 8 chains of 2,355 to 2,356 flops, scan shift simulation passes on the final netlist | `make check-scan` |
| coverage | 90% of lines and branches | 98.9% lines, 98.9% branches | sign-off `coverage` |
| detailed router memory | under 40 GB, no swap | 36.6 GB at 14 threads with no swap | `make signoff`, run signoff-r2 |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Testbench: twelve runs, all passing against the model on RTL and on the synthesized and final netlists
  (sign-off `gatesim`); coverage and mutants pass, both in CI.
- Constraints for the `func` and `shift` modes; in shift mode the functional clk/pclk crossings keep the
  functional bound.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching with a buffer at every scan_in port, and the placer's
  buffer trees limited to a fanout of 40 (`runs/closure-n1.rst`).
- Power grid with an M8 and M9 mesh at 5.4 um, M7 pairs in every second band period, M5 straps over the
  macros (run `ir-g1`) and the M1 to M2 rail vias at a 0.54 um pitch.
- Detailed routing under 40 GB with no swap: the rail vias at the minimum pitch were 4.25 million cuts, which
  every routing region of a group copied (`runs/drt-memory.rst`).
- Steps after global routing: data slew repaired with a margin before and after the last timing repair, and
  the scan_in links' hold judged on the global routes.
- ECO stage on the routed database: it reads the committed constraints on the routed tree, so the port budgets
  follow the register that the routed tree gives (`runs/eco-reference.rst`); it balances the clock tree by
  threshold-voltage swaps of tree cells (ten swaps, core skew 104.0 to 67.7 ps at SS, `runs/eco-skew.rst`);
  it adds delay cells where hold is below 5 ps; and it checks its rerouted nets with the router's rule check,
  routing each held net found in a marker again with them (`runs/eco-drc.rst`).
- The sign-off command's checks: SIGNOFF PASS for `rdoq` from one `make signoff` on a clean checkout with no
  swap (run signoff-r2), and under the release bars on the same database.
- Hand-off views (`make views`) with their two own checks, the integration notes and the release notes.

Open:

- Clock trunk layers (`check-rules`, whose pending row is removed): the flow's former default route misses
  (signoff-r2). The clock trunk route with the trunk wiring held as blockages (run trunk-obs-1) leaves no rule marker against
  the trunks after its rule-check step and passes `check-rules`, but its ECO left 5 corner markers between
  signal nets, which sign-off fails. The ECO's route session now holds the other nets as blockages too and
  `TRUNK_ROUTE` is on by default, but no `make signoff` has run with them. Earlier attempts are in
  `runs/trunk-route.rst` and `runs/trunk-escape.rst`.
- The port budgets' reference register is resolved on three views of the routed tree: the ECO times two
  corners on the router's parasitics (`u_lane[1].u_front_end.cd_q1e_ds[0]` in signoff-r2), sign-off three on
  its own extraction, and the views' stand-alone SDC its own. All lie near the mean arrival, and the ECO's
  5 ps delay-cell margin covered the difference (hold +6.0 ps at SS), but the three are not the same register.
- The hold margin at FF is +2.5 ps, on a path into an index bank whose view is typical-only.
- Sign-off loads each macro with its Liberty power plus the specification's IR figure (3.0 mW per 256x64,
  1.5 mW per 64x64), so the macros' share of the drop is counted about twice.
- The testbench runs `pclk` at 2.5 ns during bulk context loads; the design is about 2.9 times the
  requirements' 50,000 instances and 1.4 times the planned 100,000 cells (see the specification's *Size*
  section).

## Building and testing

The project needs these tools and packages:

- `signoff`, the project's sign-off command, on `PATH` (only its `SIGNOFF PASS` counts as signed off);
- OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, KLayout (and its Python module
  in `$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with NumPy;
- Debian's `libjemalloc2`, which the detailed router is run with (under glibc's allocator it held 30 GB by 30%
  of its first pass and kept growing), and `make`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check; prints `N passed, N failed`; a full `.ci/run` on a fresh clone of commit 0432f9d took 1,390 s (23.2 min) with nothing else running (run ci-x; ci-v, commit f94a12b: 1,219 s) |
| `make synth`, `make floorplan`, `make place` | the flow through placement, into `build/flow/` |
| `make cts`, `make route`, `make final`, `make eco` | the later stages; detailed routing runs with `libjemalloc2` preloaded; `TRUNK_ROUTE=1` routes the clock trunks ahead of the other nets (`flow/trunk/trunk_steps.sh`) (see Status) |
| `make grt-post`, `make route-step`, `make eco-step` | one step on a database already built: the steps after global routing, detailed routing onwards, the ECO stage (`RDOQ_ECO_MOVES="vt insert"`, the default, adds delay cells after the threshold-voltage swaps; `vt` makes the swaps alone; `RDOQ_ECO_SKEW_TARGET=0` leaves the clock tree as routed) |
| `make views` | the hand-off views from the ECO stage's database into `build/views/`: merged GDS, abstract LEF, netlists, SPEF, stand-alone SDC and Liberty models at SS, TT and FF (see `doc/integration.rst`) |
| `make check-views`, `make check-views-bad` | the project's checks of the abstract and of the timing models, and each check seen failing on a view made bad on purpose |
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks, then the views and their checks; 5 h 0 min in run signoff-r2 with no swap, detailed routing 1 h 32 min at a peak of 36.6 GB (4 h 28 min in signoff-r1, whose ECO stage was shorter) |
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
| `flow/` | synthesis, floorplan, power grid, scan, placement and later stages, over OpenROAD-flow-scripts; `flow/views/` writes the hand-off views; `flow/trunk/` holds the clock trunk route that `TRUNK_ROUTE=1` runs between global and detailed routing |
| `scripts/` | the project's own checks (among them `check_lef.py` and `check_liberty.py` for the views), and `trunk_guides.py`, a diagnostic of the clock trunks against the global-route guides |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
