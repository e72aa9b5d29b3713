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

**The design is not signed off.** The first full pass (RTL of commit
e1f0cac) routed both levels, streamed them to GDS, ran `signoff` on each
and timed the slice flat: the bank (B5) read SIGNOFF OPEN and the top (T9)
SIGNOFF FAIL. Flat timing then showed every spine flight losing 150 to 250
ps a bank row, so the RTL was changed once after its freeze to put a
register stage on every spine flight (*Irvine-LLC specification*, section
6.6), and frozen again at commit 4707a55. On the staged RTL the bank (B9)
is routed and streamed, and `signoff` reads SIGNOFF OPEN on it: its clock tree is balanced on the global
route's wires, port skew (38.9 ps) and IR drop (0.75%) pass, DRC and LVS
are clean, and it misses setup by 147.9 ps at SS on the write-capture gate
enables and write data, hold by 2.0 ps at FF and the slew limit at two
clock pins. The top (T13, on provisional bank views) global-routes with no
overflow but is not detail-routed, and nothing of the staged RTL has been
timed flat. The misses stand in `signoff/pending` and in section 2.

## 1. Targets and measured results

Each figure names its run (`runs/runs.rst`) and the commit that recorded
it. Figures of B5, T9, F2 and F3 come from the RTL of commit e1f0cac and
are the last routed top and flat results; they do not describe the staged
RTL. B9 is the routed and signed bank of the staged RTL (sign-off run on
its final database, commit 5ca01dc with the ECO script of af6596a). Figures
of B8, T10, T11 and T13 are estimates from placement, clock tree or global
route (T10 on e1f0cac's RTL; T11 and T13 on provisional bank views). Every
slack rests on the SRAMs' typical-only views and is an estimate in that
respect.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 940 ps, 30 ps uncertainty | 0 ps | staged RTL: bank -147.9 ps at SS and -16.3 ps at TT by sign-off, on the write-capture gate enables and write data from the ports (530 ps port budget); top -72.8 ps at global route on two scan inputs, every spine flight +98.7 ps or more. Routed, e1f0cac: top -142.8 ps, flat -189.8 ps | B9 (5ca01dc, af6596a), T13 (93b48c8); T9 (b0cfab9), F3 (fa16679) |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | staged RTL: bank +7.8 ps at SS, -2.0 ps at FF (one write-data input) by sign-off, in both modes; top -14.9 ps at SS at global route. Routed, e1f0cac: top -36.2 ps at FF; flat -37.6 ps at FF, -93.0 ps in shift | B9, T13; T9, F3 |
| Slice port budgets: request 330, write 380, fill 420 ps in; read 470, victim 510 ps out; AXI4-Lite half its period | met by the top's SDC | the top's SDC passes the `sdc` check of sign-off, also in the early run of the staged RTL | T9 (0d1cb49), CI (69a901c) |
| Bank port budgets, before and after revision, in every placement | flat slack at least 0 ps | not yet measured on the staged RTL; on e1f0cac worst setup `wr_data` -189.8 ps (row 3); the budget set before revision is recorded in `constraints/llc_bank_budgets_before.tsv` | F3 (fa16679) |
| Read hit latency, farthest bank | 12 cycles | 12 cycles in every bank | bench (4707a55) |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench (4707a55) |
| Bank starting utilization | 54% | 53.9% (54.5% with scan flops) | B1 (4972b59), B2 (6581d39) |
| Channels between partitions | 10 um | 1.92 um, all six | F2 (00c711b) |
| Routing layers | bank M1-M6, top M1-M7, M8-M9 power | bank M2-M6, top M2-M7, grid on M8-M9; sign-off `routing` passes | B5 (00c711b), T9 (b0cfab9) |
| SLVT share | 35% | 1.8% of the bank's cells (B9), 0.86% of 215,477 cells flat (F2) | B9, F2 (00c711b) |
| Clock skew across both levels | 100 ps | not yet measured flat on the staged RTL. The bank alone: 77.4 ps clock skew and 38.9 ps port skew (limit 47 ps) by sign-off, register and SRAM spread 67.4 / 76.3 / 85.2 ps at SS / TT / FF extracted; the top's bank clock pins 284.3 to 302.1 ps at global route. Flat on e1f0cac: 169.9 ps | B9, T13; F3 (fa16679) |
| Static IR drop, bank and top shares | 1% and 2% | bank 0.75% (5.26 mV) by sign-off; top 0.88% on VDD and 0.96% on VSS with the new grid, by the flow's own analysis on a placed top (estimate). Sign-off on T9's grid: 4.09% VSS, 2.99% VDD | B9, T10 (2042e07), T9 (0d1cb49) |
| Scan chains | 250 flops, none across a partition | 156 chains: 128 bank chains of 158 to 159 flops, 28 top chains of 235 to 236, each stitched inside its own level; the flat check of crossings and the shift simulation have not run on the staged RTL | B8, T11 |
| DRC and LVS | clean | staged RTL: bank DRC (65 of 323 windows) and LVS clean by sign-off; top not routed. e1f0cac: top LVS clean, top DRC clean on 586 of 2,926 windows (T8) | B9; T8 (8ed5909) |
| Cells | about 185,000 | staged RTL: 146,220 synthesized (bank 15,738 x 8 with its SRAMs, top 20,316); 242,233 with B9's final bank (24,385 x 8 with taps) and T13's top at global route (47,153), with scan, clock trees, repair buffers and taps | B9, T13 |
| SRAMs | 88 | 88 | B8, T11 |
| Outline | bank 30,100-30,720 um2, slice 283,000-288,700 um2 | bank 167.616 x 181.440 um (30,412 um2); slice 375.246 x 761.670 um (285,814 um2) | B8, T11 |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Closed and open

Closed: latency and read interval on the staged RTL, the bank's starting
utilization, channels, routing layers, SLVT share, scan chain lengths, SRAM
count and outlines. On the staged RTL's bank (B9): port skew, IR drop, DRC,
LVS, equivalence, gate-level simulation, mutants and power by sign-off. On
the RTL of e1f0cac: top LVS and the shift simulation of all chains.

Open, each with its figure in `signoff/pending`:

- The bank (B9) misses setup by 147.9 ps at SS and 16.3 ps at TT on the
  write-capture gate enables (`wr_valid`, `wr_last`) and on `wr_data` into
  the capture registers. The routed balance put its delay below the gates,
  so their clock pins stand far ahead of the register mean that the 530 ps
  port budget counts from; that budget still assumes the 780 um flights of
  the unstaged spine. The budget revision from a flat run has not been
  made. It also misses hold by 2.0 ps at FF on one write-data input and
  the slew limit at two clock leaf inputs (`runs/llc_bank_b9.rst`).
- The bank's register and SRAM spread is 67.4 ps at SS but 85.2 ps at FF
  extracted, since the balance matches routed wire with buffers at SS.
- The top (T13) global-routes with no overflow (design review A3) but is
  not detail-routed. It stands on B6r's provisional bank views and must be
  built again on B9's. Two top chains start far up the spine and fail
  setup on their scan inputs in functional mode (`runs/llc_slice_t12.rst`).
- Flat timing, flat skew and the port-budget revision on the staged RTL,
  the top's IR drop by sign-off, its slew, DRC, and the top's ECO stage.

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

`make` builds both levels to GDS and their hand-off views (about five hours
on twelve threads). `make signoff` runs the sign-off command on both levels,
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
| Bank port budgets and flat slack, generated | `doc/port_budgets.rst`, not yet made | `flat-budget-table` | reads |
| Integration notes | `doc/integration.rst` | - | reads |
| Ports and registers | `doc/interface.rst` | - | reads |
