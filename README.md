# Halimede RDOQ

Halimede RDOQ is the rate-distortion-optimized dependent-quantization engine of a VVC encoder's mode decision,
built as one flat block, `rdoq`, on ASAP7 at 850 MHz. Each of its two lanes takes a transform block (4x4 to
32x32, luma or chroma) as a stream of coefficients in reverse scan order at one coefficient per cycle, runs a
four-state trellis over it, and returns the block's rate-distortion cost and its quantized levels in forward
scan order. A shared context store follows the entropy coder's bins and refreshes, at each CTU start, the rate
table that both lanes read. The block holds eight `fakeram_256x64` survivor and index banks and two
`fakeregfile_64x64` context macros.

![Routed layout of rdoq with the M5 to M9 supply straps hidden](doc/images/rdoq_routed.png)

*Routed and repaired `rdoq` (263.5 x 188.2 um) of run `signoff-r6`, drawn by `flow/image.tcl` with the M5 to M9
layers hidden (the clock trunks on M5 and M6 with them): the survivor and index banks along the east edge, the
context macros at the north edge, the process-monitor keep-out on the south edge, and the signal routing on M2
to M4 over the cells.*

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the design
review's findings and their tests are in `doc/design_review.rst`, and the integration notes for the SoC are in
`doc/integration.rst`. The run records are in `runs/`.

## Status

The RTL at this commit is **signed off**. Its layout, run signoff-r6, gave **SIGNOFF PASS** for `rdoq` with 28
checks passed and an empty pending list, and every own check and both floorplan checks passed
(`runs/signoff-r6.rst`). Under the release bars the same database gives SIGNOFF PASS with 29 checks passed
(run release-r6, `record` 19 of 19 against the figures that signoff-r6 recorded).

Run signoff-r6 is one `make signoff` in a checkout beside the locked limits, run in parts over two working
sessions on one build folder: it kept signoff-r4's databases through global routing (commit da540f2) and its
pin escapes, ran the clock trunk steps at commit ae2bb5d, and ran the ECO, sign-off with `--record`, the own
checks and the views at commit f80004a. Between those commits only the flow's route-session code was folded
into shared procedures; the commits after f80004a change records and documents alone. The layout figures
below come from signoff-r6 (`runs/signoff.csv`) unless another run is named.

Commit da540f2 changed the context update and the chroma last-position contexts to those of ITU-T H.266 (see
the specification's *Context store* and *Last position* sections). The first layout of that RTL, run
signoff-r5, failed sign-off on one corner-spacing marker on M5 between two fixed M5 stubs of the clock trunk
pin escapes (`runs/signoff-r5.rst`). The trunk steps now check the joined escapes and trunks for markers
between two trunk nets before the other nets are routed, and mend each: a stub end that faces such a marker
is cut back, and a trunk net whose own wiring lies in one is routed again on M5 and M6 with everything else
held (`flow/trunk/trunk_between.tcl`, `flow/trunk/trunk_mend.tcl`). In signoff-r6 they found signoff-r5's
marker and one more between trunk nets, mended both, and found none in a second whole-die check. The RTL
freeze (commit 860c0eb) fixed the outline, a die of 263.466 x 188.190 um, which the flow configuration gives
and `check-floorplan` compares exactly (see the specification's *RTL freeze* section).

The RTL before the H.266 repair (commit 938f5eb) was signed off too, in run signoff-r3 (SIGNOFF PASS, and
under the release bars in run release-r3); that sign-off does not stand for this RTL.

The clock trunks are routed ahead of the other nets by default (`TRUNK_ROUTE = 1`, `flow/trunk/`;
`runs/trunk-escape.rst`). Every trunk pin gets its own escape, a via stack up to a fixed M5 stub; the trunks
are routed on M5 and M6 alone between the stubs; the other nets are routed with the trunk wiring held as
routing blockages; and a rule-check step routes again the few signal nets in markers against the trunks. The
ECO's route session holds the other nets as routing blockages too, since the router does not judge corner
spacing against held special wires (`runs/eco-drc.rst`). In signoff-r6, with the escapes kept from signoff-r4,
the trunk route on M5 and M6 took 95.5 min and the held route 74.8 min at a peak of 37.6 GB (the whole trunk
route took 100.7 min in signoff-r3 on a faster machine), and `check-rules` found 0 of 46,352 trunk shapes on M1
to M4 beyond pin access and no trunk net above M6. Release 1.0 (run signoff-r2, commit bf74f4e,
`doc/release_notes.rst`) was built with the router's own route of the trunks (`TRUNK_ROUTE=0`), which misses
`check-rules` (1,060 shapes, 33 nets on M7).

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock at SS | 850 MHz (1.176 ns) | met: setup +12.1 ps at SS, +228.1 ps TT, +319.9 ps FF in the functional mode; the shift mode +834.8 ps at SS | sign-off `slack` |
| hold at SS, TT and FF | 0 | met: +15.5 ps SS (`pwdata[31]`), +9.1 ps TT (`u_lane[1].u_rate_select.s3_sig_rate[115]`), +1.8 ps FF (write data of `u_lane[0].u_traceback.g_bank[0].u_surv_bank.u_ram`), in both modes | sign-off `slack` |
| throughput | 995 coefficients per lane per 1,000 cycles | 996 | sign-off `bench` |
| cost latency | 12 cycles | 11 | sign-off `bench` |
| die area | at most 49,582 um2 | 49,581.7 um2 (263.466 x 188.190 um) | sign-off `goals` |
| starting utilization | 53% | 53.07% | `make check-floorplan` |
| SLVT share | at most 28% | 17.38% | `make check-slvt` |
| skew, core domain | 80 ps | met: 69.9 ps SS, 51.6 ps TT, 43.4 ps FF (sign-off's own figure 67.5 ps) | `make check-skew` |
| port skew of `clk` at SS | 58.8 ps | met: 20.7 ps | sign-off `clocks` |
| static IR drop | 2.5% | 1.89% VDD and 1.79% VSS (estimate, typical-only macro views) | sign-off `ir` |
| power | estimate | 80.15 mW at TT on the workload | sign-off `power` |
| clock pin slew at TT | 60 ps | met: 44.0 ps | sign-off `clocks` |
| data slew, capacitance | 0.32 ns, Liberty limits | met: worst 0.2697 ns, no pin over | sign-off `electrical` |
| routing, DRC, LVS | clean | met: 0 router violations, shorts or opens; no DRC marker in the 103 of 513 windows that the deck drew; LVS passes | sign-off `routing`, `drc`, `lvs` |
| clock trunks on M5 and M6 | rules check | met: 0 of 46,352 trunk shapes on M1 to M4 beyond pin access, no trunk net above M6; the reserved M7 bands and the padding pass | `make check-rules` (`runs/rules-signoff-r6.rst`) |
| scan | 8 chains, flushed | 8 chains of 2,355 to 2,356 flops, scan shift simulation passes on the final netlist | `make check-scan` |
| coverage | 90% of lines and branches | 98.9% lines, 98.9% branches | sign-off `coverage` |
| detailed router memory | under 40 GB, no swap | met, by 46 MB: the ECO's route session peaked at 39,954 MB (router's figure) and the machine's used memory at 46,141 of 48,327 MB, no swap; the held route of the trunk route 37.6 GB | `make signoff` |

Closed:

- Specification, interface and design review table (`doc/`), with every review finding's test.
- Bit-exact reference model and its generated vectors; RTL of every unit at full size with `LANES` = 2; RTL
  freeze declared.
- Context update and chroma last-position contexts as ITU-T H.266 defines them, in the RTL, the
  specification, the model and its vectors. The `apb` run reads back contexts after bins of 0 to states with
  1s below the window shift, and the `directed` run's `last_chroma` and `last_chroma_x4` cases check chroma
  blocks with a 32 axis whose last x or y lies in 4 to 31. Both fail on the RTL before the repair (testbench
  commit e804a72).
- The outline fixed at RTL freeze is given in the flow configuration, and `check-floorplan` compares the die
  and core boxes exactly with it (`runs/own-checks.rst`); signoff-r6's floorplan holds it.
- Testbench: twelve runs, all passing against the model on RTL and on the synthesized and final netlists of
  signoff-r6 (sign-off `gatesim`, 24 of 24 items); coverage and mutants pass, both in CI.
- Constraints for the `func` and `shift` modes; in shift mode the functional clk/pclk crossings keep the
  functional bound.
- Flow through placement on the designed floorplan: outline, keep-out, macro rows, pins by edge, M7 bands,
  power grid to M9, padding, scan swap and stitching with a buffer at every scan_in port, and the placer's
  buffer trees limited to a fanout of 40 (`runs/closure-n1.rst`).
- Power grid with an M8 and M9 mesh at 5.4 um, M7 pairs in every second band period, M5 straps over the
  macros (run `ir-g1`) and the M1 to M2 rail vias at a 0.54 um pitch.
- Detailed routing of the held route under 40 GB with no swap: the rail vias at the minimum pitch were 4.25
  million cuts, which every routing region of a group copied (`runs/drt-memory.rst`).
- Steps after global routing: data slew repaired with a margin before and after the last timing repair, and
  the scan_in links' hold judged on the global routes.
- Clock trunks on M5 and M6 (`check-rules`): escapes to fixed M5 stubs, a trunk route on M5 and M6 alone, the
  other nets routed around the trunk wiring held as blockages, and a rule-check step
  (`runs/trunk-escape.rst`; earlier attempts in `runs/trunk-route.rst`). Before the other nets are routed, a
  whole-die check of the joined escapes and trunks finds markers between two trunk nets, and a mend cuts back
  a stub end or routes a trunk net again on M5 and M6 until none is left (up to three rounds; run
  signoff-r6). A restart keeps the escapes and the M5/M6 trunk route when they are newer than their inputs
  and scripts and left no violation.
- ECO stage on the routed database: it reads the committed constraints on the routed tree, so the port budgets
  follow the register that the routed tree gives (`runs/eco-reference.rst`); it balances the clock tree by
  threshold-voltage swaps of tree cells (two swaps, core skew 85.0 to 69.9 ps at SS in signoff-r6,
  `runs/eco-skew.rst`); it adds delay cells where hold is below 5 ps; and it routes its nets with every other
  net held as routing blockages, checks them with the router's rule check, and routes again with them each
  held net found in or near a marker (`runs/eco-drc.rst`).
- Sign-off of this commit's RTL: SIGNOFF PASS for `rdoq` with an empty pending list, every own check and both
  floorplan checks passing, from `make signoff` in parts on one build folder with no swap (run signoff-r6),
  and under the release bars (run release-r6, 29 checks passed).
- Sign-off of the RTL before the H.266 repair: SIGNOFF PASS for `rdoq` with an empty pending list and every
  own check passing, from one `make signoff` on a clean checkout with no swap (run signoff-r3).
- Hand-off views (`make views`) with their two own checks, the integration notes and the release notes. The
  integration notes' figures come from signoff-r6's views and database, and `make check-views-bad` saw each
  view check fail on its bad view of those views.

Open:

- The escape step places stubs of different nets on beside tracks without a check of their ends' corner
  spacing (only stubs on one track, or beside a net with a non-default rule, keep an end gap), so the mend
  cuts such a stub back after the fact. The placement rule itself is unchanged, since changing it would route
  the escapes and the trunks again.
- The ECO's route session peaked at 39,954 MB in signoff-r6 (40,681 MB in signoff-r5), 46 MB under the
  README's 40 GB, against 24,452 MB in signoff-r3, and held 6.1 million blockage shapes for 166 nets; the
  machine had 2.2 GB left. The held shapes are about twice the 2.8 million of run eco-drc's session, like
  the memory; why they doubled was not found, and a session that holds only a window around the changed
  nets was not tried.
- The hold margin at FF is +1.8 ps, on the write data of a survivor bank; the ECO left
  `u_lane[1].u_rate_select.s3_sig_rate[115]` at 3.0 ps of hold, with no setup room for a delay cell.
- The interface bounds the stream outputs from the second `clk` edge after `rst_n` falls, but no constraint
  holds `pready` low from the second `pclk` edge after `presetn` falls. `presetn` to `pready` is cut for setup
  (the *Halimede RDOQ interface*, *Resets*, states only the first edge).
- The testbench fails any stream transfer at an edge while `rst_n` is low. This holds in a zero-delay
  simulation, but a timed netlist simulation could show a transfer at the first edge, which the interface
  allows.
- A whole `make signoff` on the machine of signoff-r4 to signoff-r6 takes about ten hours (the stages of
  signoff-r4 and signoff-r5 added up), more than a working session, so signoff-r6 ran in parts on one build
  folder over two sessions and no single `make signoff` of this commit has run from an empty folder.

Weaknesses and notes of signoff-r6, none of them a miss of a check:

- The rule-check step's 16 markers on trunk nets all lie within single trunk nets, where an escape's via
  stack meets its stub or the trunk wiring; the shapes there merge into one polygon, and sign-off reports
  nothing there.
- The port budgets' reference register is resolved on three views of the routed tree: the ECO times two
  corners on the router's parasitics (`u_lane[0].u_trellis.g_state[1].u_state.saved_metric[32]` in
  signoff-r6), sign-off three on its own extraction (`u_lane[0].u_trellis.g_state[0].u_state.path_sum[23]`),
  and the views' stand-alone SDC its own (`u_rate_table.convert_select[15]`). All lie near the mean arrival, but the three are not the same
  register.
- The ECO with the router's own trunk route (`TRUNK_ROUTE=0`) was not run again with the blockage route
  session.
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check; prints `N passed, N failed`; a full `.ci/run` on a fresh clone of commit 870354a took 2,613 s (44 min) at low priority beside a sign-off run on 8 cores (run ci-z; ci-x, commit 0432f9d: 1,390 s with nothing else running) |
| `make synth`, `make floorplan`, `make place` | the flow through placement, into `build/flow/` |
| `make cts`, `make route`, `make final`, `make eco` | the later stages; detailed routing runs with `libjemalloc2` preloaded; `TRUNK_ROUTE=1`, the default, routes the clock trunks ahead of the other nets (`flow/trunk/trunk_steps.sh`; see Status), and `TRUNK_ROUTE=0` leaves every net to the router |
| `make grt-post`, `make route-step`, `make eco-step` | one step on a database already built: the steps after global routing, detailed routing onwards, the ECO stage (`RDOQ_ECO_MOVES="vt insert"`, the default, adds delay cells after the threshold-voltage swaps; `vt` makes the swaps alone; `RDOQ_ECO_SKEW_TARGET=0` leaves the clock tree as routed) |
| `make views` | the hand-off views from the ECO stage's database into `build/views/`: merged GDS, abstract LEF, netlists, SPEF, stand-alone SDC and Liberty models at SS, TT and FF (see `doc/integration.rst`) |
| `make check-views`, `make check-views-bad` | the project's checks of the abstract and of the timing models, and each check seen failing on a view made bad on purpose |
| `make signoff` | from synthesis in an empty build folder to the repaired GDS at 14 threads, then sign-off (recorded in `runs/signoff.csv`) beside the own checks, then the views and their checks; 4 h 46 min in run signoff-r3 with no swap, the clock trunk route 1 h 41 min at a peak of 37.4 GB (5 h 0 min in signoff-r2 with the router's route of every net); on the slower machine of runs signoff-r4 to signoff-r6 about ten hours, of which signoff-r6, from the ECO to the views, took 2 h 26 min |
| `make own-checks` | the project's own checks on the latest database (scan, four-state reset, skew, SLVT share, rules) |
| `make check-floorplan` | holds the placed design to the frozen outline and to the floorplan and scan targets |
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
