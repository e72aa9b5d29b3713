# Irvine-LLC data slice

Irvine-LLC is the data slice of a server processor's last-level cache, with
poison containment, implemented in ASAP7 at 1.06 GHz (940 ps). A slice holds
256 KB in eight banks. Each bank (`llc_bank`, 64 sets of eight 64-byte ways,
eleven SRAMs) is hardened once and placed eight times around a spine, four on
each side, the west column mirrored. The top (`llc_slice`) holds the request
port, the hazard table and scheduler, the fill and write buffers, the merge
crossbar, the victim encoder, the control registers and four credit-based
256-bit channels, all on the south edge. Single-bit errors are corrected, and
an uncorrectable word poisons its 16-byte chunk instead of stopping the
machine. The specification is `doc/plan.rst`, the ports and registers
`doc/interface.rst`, and the integration notes `doc/integration.rst`.

![Placed slice with its eight banks, and the bank partition beside it](doc/images/llc_slice.png)

**The design is not signed off: the bank is, the top is not.** The first
full pass (RTL of commit e1f0cac) routed both levels, streamed them to GDS,
ran `signoff` on each and timed the slice flat: the bank (B5) read SIGNOFF
OPEN and the top (T9) SIGNOFF FAIL. Flat timing then showed every spine
flight losing 150 to 250 ps a bank row, so the RTL was changed once after
its freeze to put a register stage on every spine flight (*Irvine-LLC
specification*, section 6.6), and frozen again at commit 4707a55.

On the staged RTL the bank B14, rebuilt from an empty build folder, reads
**SIGNOFF PASS** (commit 07054b8, recorded in `runs/signoff.csv`): setup
+2.4 ps at SS, hold +6.8 ps, port skew 32.8 ps, IR drop 0.64%, drc and lvs
clean (`runs/llc_bank_b14.rst`). It took three changes over B12 (setup
-147.5 ps by sign-off): clock gates split by place (B13), setup repaired
again after the hold buffers at global route, and a trim round after the
ECO that swaps delay cells and clock gate flavours on failing paths.

The top T17, built on B14's final views, routes with 0 router violations
(`runs/llc_slice_t17.rst`). It repairs hold on the global route's wires,
one mode and corner a session, and reads its constraints after the
parasitics; a flavour ECO (threshold swaps only, no wire changed) then
mends setup (-50.4 to +4.5 ps at SS) and functional hold at FF (-10.3 to
+1.0 ps) on its extracted wires. The ECO with new cells could not be
routed on T16 or T17 (DRT-1231, then a stalled reroute). The flat run of
T17 with B14 (F7, `runs/flat_f7.rst`) keeps the clock skew across both
levels to 88.9 ps at SS (limit 100 ps) but misses setup by 0.8 ps on one
spine flight, hold at FF by 5.0 ps on six error-event paths from bank 0,
and shift-mode hold by up to 78.9 ps on the AXI4-Lite inputs. By
sign-off T17 meets setup (+7.0 ps) and functional hold (+1.0 ps at FF)
and misses shift-mode hold (-74.1 ps) and slew on 14 pins (section 2);
the misses stand in `signoff/pending`.

The cause of the shift-mode miss is found (`runs/llc_slice_t18.rst`,
section 2): the kit's clock gates carry their clock arc under a condition
that leaves every register behind a gate unclocked in the flow's own
shift-mode timing, so the flow never saw the AXI4-Lite inputs' hold
check that sign-off times. The flow's timing sessions now read the
sequential libraries with that condition dropped and reproduce sign-off's
-74.15 ps on T17. T18 rebuilt the top from T17's global route with that
fix, a slew repair at global route and hold buffers on the AXI4-Lite
inputs; its global route meets shift hold (+20.1 ps at SS, the AXI4-Lite
inputs with 20 ps more) but its detailed route did not converge and was
stopped at 1,018 violations, most in one hotspot of the south band
(section 2).

## 1. Targets and measured results

Each figure names its run (`runs/runs.rst`) and the commit that recorded
it. Figures of B5, T9, F2 and F3 come from the RTL of commit e1f0cac and
do not describe the staged RTL. B14 is the signed-off bank of the staged
RTL (SIGNOFF PASS on its final database, commit 07054b8), T17 the routed
top on B14's final views (commit fb1b2dc; figures on its extracted wires
after the flavour ECO), F7 the flat run of T17 with B14, T16 the routed
top on B14's early views (commit 6b3102f; figures on its extracted wires
before the ECO), T15 the routed top on B12's views (sign-off without drc
and the function checks, commit 079b0f4), T14 the routed top on B9's views
and F4 the flat run of T14 with B9. Figures of B8, T10, T11 and T13 are
estimates from placement, clock tree or global route. Every slack rests on
the SRAMs' typical-only views and is an estimate in that respect.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 940 ps, 30 ps uncertainty | 0 ps | staged RTL: bank +2.4 ps at SS and +90.3 ps at TT by sign-off (SIGNOFF PASS); top +7.0 ps at SS and +164.4 ps at TT by sign-off on T17 (+4.5 ps in the flow's own timing after the flavour ECO); flat -0.8 ps on F7 (T17 with B14, one spine flight into bank 7). Earlier: top -10.1 ps at SS by sign-off on T16 (one path, the core reset's second stage into the scheduler; T15 -65.5 ps); flat -10.1 ps on F6 (T16 with B14), against -153.8 ps on F4. Routed, e1f0cac: top -142.8 ps, flat -189.8 ps | B14 (07054b8), T17 (fb1b2dc), F7 (fb1b2dc), T16 (6b3102f), F6 (6b3102f), F4 (1dc4105); T9 (b0cfab9), F3 (fa16679) |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | staged RTL: bank +6.8 ps at SS, +9.2 ps at TT and +7.5 ps at FF by sign-off, in both modes; top by sign-off on T17 +23.9, +11.9 and +1.0 ps at SS, TT and FF in func mode, -74.1 ps at SS and -68.9 ps at FF in shift mode (AXI4-Lite inputs, 72 to 74 endpoints); flat (F7) -5.0 ps at FF on six error-event paths from bank 0, -78.9 ps at SS in shift mode on the AXI4-Lite inputs. Earlier: top by sign-off (T16) -2.2 ps at FF and -0.6 ps at TT in func mode, -84.1 ps at SS in shift mode (scan inputs, which its ECO does not repair); flat (F6) -2.9 ps at FF in func mode, -89.7 ps at SS in shift. Routed, e1f0cac: flat -37.6 ps at FF | B14, T17, F7, T16, F6; F3 |
| Slice port budgets: request 330, write 380, fill 420 ps in; read 470, victim 510 ps out; AXI4-Lite half its period | met by the top's SDC | the top's SDC passes the `sdc` check of sign-off, also in the early run of the staged RTL | T9 (0d1cb49), CI (69a901c) |
| Bank port budgets, before and after revision, in every placement | flat slack at least 0 ps | measured on the staged RTL (F4): the top leaves the request and write inputs 543 to 783 ps after the bank registers' mean at SS (budgets 520 and 530 ps) and needs outputs up to 131 ps before it at FF (budget 0 ps), all carrying the top tree's offset; not revised from F4 for that reason (plan, section 12). The set before revision is in `constraints/llc_bank_budgets_before.tsv` | F4 (1dc4105) |
| Read hit latency, farthest bank | 12 cycles | 12 cycles in every bank | bench (4707a55) |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench (4707a55) |
| Bank starting utilization | 54% | 53.9% (54.5% with scan flops) | B1 (4972b59), B2 (6581d39) |
| Channels between partitions | 10 um | 1.92 um, all six | F4 |
| Routing layers | bank M1-M6, top M1-M7, M8-M9 power | bank M2-M6, top M2-M7, grid on M8-M9; sign-off `routing` passes | B5 (00c711b), T9 (b0cfab9) |
| SLVT share | 35% | 1.33% of the bank's cells (B14); 1.10% of 229,872 cells flat (F7 full report: T17 with B14) | B14, F7 (afb3565) |
| Clock skew across both levels | 100 ps | flat 88.9 ps at SS and 66.0 ps at FF over 26,992 register and SRAM clock pins (F7: T17 with B14), the top's registers spreading 88.9 ps; F6 (T16 with B14) read 70.3 ps, F4 216.7 ps. Each bank copy spreads 56.6 ps at SS, the top's registers 65.8 ps; the bank alone: port skew 32.8 ps at SS (limit 47 ps) by sign-off | F7, F6, B14 |
| Static IR drop, bank and top shares | 1% and 2% | bank 0.64% on VDD and VSS by sign-off (B14); top 0.99% on the worse rail by sign-off on T17, fed at the bumps (T14: 0.96% on VDD, 0.59% on VSS); 1.62% in all by the flat report (F7) | B14, T17, F7 |
| Scan chains | 250 flops, none across a partition | 156 chains: 128 bank chains of 158 to 159 flops, 28 top chains of 235 to 236, none across a partition by the flat check (F4, again on F7's full report); the shift simulation has not run on the staged RTL | F4, F7 |
| DRC and LVS | clean | staged RTL: bank DRC (65 of 323 windows) and LVS clean by sign-off (B14); top DRC clean on 586 of 2,926 windows, routing and LVS clean by sign-off (T17). e1f0cac: top DRC clean on 586 of 2,926 windows (T8) | B14, T17; T8 (8ed5909) |
| Cells | about 185,000 | staged RTL: 146,220 synthesized (bank 15,738 x 8 with its SRAMs, top 20,316); B14's final bank 23,126 cells with taps (x 8 = 185,008) and T17's routed top 52,614 without fillers (237,622 in all; T16 47,775 before its ECO) | B14, T17 |
| SRAMs | 88 | 88 | B8, T11 |
| Outline | bank 30,100-30,720 um2, slice 283,000-288,700 um2 | bank 167.616 x 181.440 um (30,412 um2); slice 375.246 x 761.670 um (285,814 um2) | B8, T11 |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Closed and open

Closed: latency and read interval on the staged RTL, the bank's starting
utilization, channels, routing layers, SLVT share, scan chain lengths and
partition crossings (flat), SRAM count and outlines. The bank of the staged
RTL (B14): every check of the sign-off command, SIGNOFF PASS, recorded. On
the staged RTL's top (T16): structure, equivalence, RTL, crossings,
placement, power, LVS, grid, IR drop, clocks, constraints, exceptions and
slew by sign-off; on T17 also setup, functional hold, removal and the
bank abstract (`runs/llc_slice_t17.rst`, section 5). Clock skew across both levels by the flat run F7 (88.9 ps at
SS), on the top built on the final bank views. On the RTL of e1f0cac: the
shift simulation of all chains.

Open, each with its figure in `signoff/pending`:

- T18 (commit 5763708, from T17's global route): the slew session at SS
  took the pins over its 176 ps target from 1,880 to 76 with 907
  buffers and 44 resized cells, setup +29.9 -> +26.5 ps; the hold
  sessions then met functional hold (FF +8.8 ps) and shift hold (SS
  -55.0 -> +20.1 ps with 212 buffers, FF -12.0 -> +12.3 ps), 55,530 cells
  against T17's 52,614. Its detailed route went from 33,394 violations to
  1,018 in sixteen passes and was stopped; 1,466 of the 1,964 at the eighth in one 20 um
  square of the south band (x 280 to 300 um), where 705 hold buffers sit
  among the fill and victim port pins (T17: 593), 368 of them serving
  scan inputs of the write and fill buffers' gated slot registers, which
  met shift hold unrepaired on T17. T18 has no routed database, so no
  extracted or sign-off figure (`runs/llc_slice_t18.rst`).
- The top has no signed-off run on the staged RTL. T17 (commit fb1b2dc, on
  B14's final views) routes with 0 router violations. By sign-off (every
  check, section 5 of `runs/llc_slice_t17.rst`) it meets setup (+7.0 ps
  at SS) and functional hold (+1.0 ps at FF, +23.9 ps at SS), removal,
  the bank abstract, LVS, IR, clocks and the function checks, and misses
  shift-mode hold by 74.1 ps at SS on the AXI4-Lite inputs into the AXI
  port's registers (72 endpoints), which the flow's shift sessions read as
  met until the clock gates' condition was found (T18), and the 320 ps
  slew limit at SS on 14 repeater inputs of the row-0 return chain, whose
  row-to-row nets read 1.8 times their global-route estimate once
  extracted.
  Its drc (586 of 2,926 windows), routing and levels checks pass: the
  first staged top with a clean DRC. The verdict is SIGNOFF FAIL on
  `slack` (shift hold) and `electrical` (slew) alone.
- Flat (F7): setup -0.8 ps at SS on one spine flight into bank 7, hold
  -5.0 ps at FF on six error-event paths from bank 0 into the top's error
  register, and shift-mode hold -78.9 ps at SS on the AXI4-Lite inputs into
  the AXI port's registers, which the flow's shift sessions did not see
  miss (`runs/flat_f7.rst`).
- The ECO with new cells (5_4_eco) could not be routed on T16 or T17: its
  detailed route stops on pins without access point (DRT-1231) and the
  reroute of every net stalls (2,605 violations on T17). It is out of the
  chain; the flavour ECO mends only what a threshold swap can.
- The top's zone balance at global route learns each zone's delay-buffer
  step from a reading that puts every zone about 100 ps late right after
  its incremental route; on T17 the divider zone ended 34.5 ps and row 1
  15.2 ps after their aims, which widens the top's register spread (88.9
  ps of the flat skew). The fix (each step measured against the banks'
  registers in the same reading) is identified but not yet made or run.
- The one revision of the bank's port budgets is to be made from F7, the
  first flat run of the top on B14's final views; it has not been made,
  and both levels are then to be closed again on the revised budgets.

Three functional-mode false paths are written in the top's SDC with their
reasons: to `scan_out`, which the specification defines only in shift mode,
to the banks' `scan_in` pins, and from the `scan_in` ports to the top's
registers. The last two reach only scan-data pins whose scan enable is held
low in functional mode; `make scan-ports` proves that structure on each
level's stitched netlist (CI runs it on the placed bank and on a bad case).

## 3. Tools and tests

The project needs the installed `signoff` command, which is its sign-off
(only its verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
docutils. `make model` also needs Rumur (`apt-get install rumur`) and runs
outside CI.

CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bank flow through placement with the floorplan and scan checks,
early sign-off of both levels, the four-state reset simulation, the scan shift
simulation, each of the project's checkers on a bad input, and the document
build, and prints `ci: N passed, N failed`.

`make` builds both levels to GDS and their hand-off views. From an empty
build folder the bank took about two hours (B14: tree, global and detailed
route on 12 threads, the rest on 8) and the top 70 minutes to its detailed
route on 7 threads (T16), before its ECO and final stage. `make signoff` runs the sign-off command on both levels,
and `make flat-report` the project's own checks across both levels.

## 4. Hand-off views

The views are listed below with the target that builds each. A chip
integrator reads the slice's views and the documents marked so. The bank's
views are read by the slice's own flow and by the flat checks.

| View | File | Target | Chip integrator |
|---|---|---|---|
| Slice layout, banks merged | `build/llc_slice/views/llc_slice.gds` | `llc_slice-views` | reads |
| Slice abstract | `build/llc_slice/views/llc_slice.lef` | `llc_slice-views` | reads |
| Slice timing models, SS, TT, FF | `build/llc_slice/views/llc_slice_{SS,TT,FF}.lib` | `llc_slice-views` | reads |
| Slice netlist | `build/llc_slice/views/llc_slice.v` | `llc_slice-views` | reads |
| Slice constraints, func and shift | `build/llc_slice/views/llc_slice_func.sdc`, `llc_slice_shift.sdc` | `llc_slice-views` | reads |
| Slice parasitics | `build/llc_slice/views/llc_slice.spef` | `llc_slice-views` | reads |
| Slice database | `build/llc_slice/6_final.odb` | `llc_slice-final` | - |
| Bank layout | `build/llc_bank/6_final.gds` | `llc_bank-gds` | - |
| Bank abstract, timing models, netlist, constraints | `build/llc_bank/views/llc_bank.lef`, `llc_bank_{SS,TT,FF}.lib`, `llc_bank.v`, `llc_bank_func.sdc`, `llc_bank_shift.sdc` | `llc_bank-views` | - |
| Bank database and parasitics | `build/llc_bank/6_final.odb`, `6_final.spef` | `llc_bank-final`, `build/llc_bank/6_final.spef` | - |
| Flat timing reports | `build/flat/report.rst`, `build/flat/timing/` | `flat-report` | reads |
| Bank port budgets and flat slack, generated | `doc/port_budgets.rst`, from F7 (T17 with B14); no revision made yet, so both budget columns are the same | `flat-budget-table` | reads |
| Integration notes | `doc/integration.rst` | - | reads |
| Ports and registers | `doc/interface.rst` | - | reads |

## 5. Release 1.0

Not made. Release 1.0 is to be the commit from whose clean checkout
`make signoff` rebuilds both levels to GDS and reads SIGNOFF PASS on each,
with the flat checks passing. The top has not passed yet (section 2), so
no release run has been started; the README's figures come from the runs
each names.
