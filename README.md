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
6.6), and frozen again at commit 4707a55. On the staged RTL both levels
are routed and streamed. The bank of record (B12) reads SIGNOFF OPEN on
setup (-147.5 ps at SS, the write-capture gate enables) and slew at two
clock pins. B13 splits every clock gate of more than 64 registers by
place; its final stage reports setup -22.9 ps at SS, hold met at SS, TT
and FF and no slew violation; its sign-off run was lost with the build
folder when the machine was replaced, and the bank is being rebuilt from
the committed scripts as B14 (`runs/llc_bank_b13.rst`). The top T15 (on B12's
views, no ECO) misses setup by 65.5 ps and hold by 47.6 ps at FF by
sign-off (T14: -151.8 and -118.0 ps), and its netlist carried a
port-buffer defect (structure, equivalence and the flat run fail on it)
that commit 53af8e7 mends without a routed run yet (`runs/llc_slice_t15.rst`).
The misses stand in `signoff/pending` and in section 2.

## 1. Targets and measured results

Each figure names its run (`runs/runs.rst`) and the commit that recorded
it. Figures of B5, T9, F2 and F3 come from the RTL of commit e1f0cac and
do not describe the staged RTL. B12 is the routed and signed bank of the
staged RTL (sign-off run on its final database, commit f7a25c4), T14 the
routed top on B9's views (commit 5d4f50b, sign-off without drc and the
function checks) and F4 the flat run of T14 with B9. B9 and B12 share
their placement, tree and route. Figures of B8, T10, T11 and T13 are
estimates from placement, clock tree or global route. Every slack rests on
the SRAMs' typical-only views and is an estimate in that respect.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 940 ps, 30 ps uncertainty | 0 ps | staged RTL: bank -147.5 ps at SS and -15.4 ps at TT by sign-off, on the write-capture gate enables, whose clock pins stand about 370 ps ahead of the register mean; top -151.8 ps by sign-off (core reset into the error register, top tree about 145 ps late once routed); flat -153.8 ps. Routed, e1f0cac: top -142.8 ps, flat -189.8 ps | B12 (f7a25c4), T14 (5d4f50b), F4 (1dc4105); T9 (b0cfab9), F3 (fa16679) |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | staged RTL: bank +17.3 ps at SS and +6.1 ps at FF by sign-off, in both modes; top -122.0 ps at SS and -118.0 ps at FF by sign-off; flat -149.5 ps at SS, -127.2 ps at FF, -213.8 ps in shift. Routed, e1f0cac: flat -37.6 ps at FF | B12, T14, F4; F3 |
| Slice port budgets: request 330, write 380, fill 420 ps in; read 470, victim 510 ps out; AXI4-Lite half its period | met by the top's SDC | the top's SDC passes the `sdc` check of sign-off, also in the early run of the staged RTL | T9 (0d1cb49), CI (69a901c) |
| Bank port budgets, before and after revision, in every placement | flat slack at least 0 ps | measured on the staged RTL (F4): the top leaves the request and write inputs 543 to 783 ps after the bank registers' mean at SS (budgets 520 and 530 ps) and needs outputs up to 131 ps before it at FF (budget 0 ps), all carrying the top tree's offset; not revised from F4 for that reason (plan, section 12). The set before revision is in `constraints/llc_bank_budgets_before.tsv` | F4 (1dc4105) |
| Read hit latency, farthest bank | 12 cycles | 12 cycles in every bank | bench (4707a55) |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench (4707a55) |
| Bank starting utilization | 54% | 53.9% (54.5% with scan flops) | B1 (4972b59), B2 (6581d39) |
| Channels between partitions | 10 um | 1.92 um, all six | F4 |
| Routing layers | bank M1-M6, top M1-M7, M8-M9 power | bank M2-M6, top M2-M7, grid on M8-M9; sign-off `routing` passes | B5 (00c711b), T9 (b0cfab9) |
| SLVT share | 35% | 1.55% of 234,796 cells flat; 1.8% of the bank's cells | F4, B12 |
| Clock skew across both levels | 100 ps | flat 216.7 ps at SS and 172.0 ps at FF: each bank copy spreads 66 ps at SS, the top's registers arrive up to 1,014.9 ps against the banks' 798 to 886 ps. The bank alone: clock skew 77.7 ps and port skew 38.9 ps (limit 47 ps) by sign-off; the bank pins within 9.8 ps at the top's global route | F4, B12, T14 |
| Static IR drop, bank and top shares | 1% and 2% | bank 0.75% on VDD and 0.71% on VSS by sign-off; top 0.96% on VDD and 0.59% on VSS by sign-off, fed at the bumps (1,440 VDD and 1,260 VSS points) | B12, T14 |
| Scan chains | 250 flops, none across a partition | 156 chains: 128 bank chains of 158 to 159 flops, 28 top chains of 235 to 236, none across a partition by the flat check; the shift simulation has not run on the staged RTL | F4 |
| DRC and LVS | clean | staged RTL: bank DRC (65 of 323 windows) and LVS clean by sign-off; top LVS clean by sign-off, top DRC not run. e1f0cac: top DRC clean on 586 of 2,926 windows (T8) | B12, T14; T8 (8ed5909) |
| Cells | about 185,000 | staged RTL: 146,220 synthesized (bank 15,738 x 8 with its SRAMs, top 20,316); 242,434 in the routed design, B12's final bank (24,371 x 8) and T14's routed top (47,466), with scan, clock trees, repair buffers and taps; the flat check counts 234,796 without the top's taps | B12, T14, F4 |
| SRAMs | 88 | 88 | B8, T11 |
| Outline | bank 30,100-30,720 um2, slice 283,000-288,700 um2 | bank 167.616 x 181.440 um (30,412 um2); slice 375.246 x 761.670 um (285,814 um2) | B8, T11 |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Closed and open

Closed: latency and read interval on the staged RTL, the bank's starting
utilization, channels, routing layers, SLVT share, scan chain lengths and
partition crossings (flat), SRAM count and outlines. On the staged RTL's
bank (B12): hold in both modes, port skew, clock-pin slew, IR drop, DRC, LVS,
equivalence, gate-level simulation, mutants and power by sign-off. On the
staged RTL's top (T14): IR drop, LVS, equivalence, crossings, clocks,
constraints, exceptions and power by sign-off. On the RTL of e1f0cac: the shift
simulation of all chains.

Open, each with its figure in `signoff/pending`:

- The bank (B12) misses setup by 147.5 ps at SS and 15.4 ps at TT on the
  write-capture gate enables (`wr_valid`, `wr_last`). The routed balance
  put its delay below the gates, so their clock pins stand about 370 ps
  ahead of the register mean that the port budgets count from. Flat timing
  (F4) shows the same enable at -153.8 ps, so a budget revision alone does
  not close it: the delay must stand ahead of the gates. It also misses the
  slew limit at two clock leaf inputs; a repeater there (B11) ran the branch
  100 ps early (`runs/llc_bank_b11.rst`, `runs/llc_bank_b12.rst`).
- T15 (commit 079b0f4): the register tree, now repeated and balanced again
  at global route, lies 25 ps after the banks' registers there; setup
  -65.5 ps, hold -47.6 ps at FF, 32 slew pins at SS, and a port-buffer
  netlist defect mended in commit 53af8e7 but not yet rebuilt. The ECO
  stopped on a pin-name lookup, also mended, not yet rerun. B13's views
  change the bank's insertion delay (456.3 against 521.4 ps at global
  route), so the top must be balanced again on them.
- The top (T14) is routed but its register tree, balanced on the placement
  estimate, arrives about 145 ps after the banks' registers once routed.
  That offset sets its setup (-151.8 ps), hold (-122.0 ps) and removal
  misses, the flat skew of 216.7 ps and the outside delays measured at the
  bank ports. The tree must be balanced on the global route's wires, as the
  bank's is; the ECO stage was not run on T14 (`runs/llc_slice_t14.rst`,
  `runs/flat_f4.rst`).
- The top misses the slew limit at 102 pins at SS behind the reset hold
  delay chain, and 34 ports meet logic with no buffer.
- The port-budget revision waits for the next flat run, and the top's DRC
  has not run on the staged RTL.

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
