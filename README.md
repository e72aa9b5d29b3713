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

**Release 1.0 is commit 7bbeb30: rebuilt from an empty build folder, both
levels read SIGNOFF PASS under the release bars and the flat report reads
0 failures (run R1, `runs/release_r1.rst`, section 5 below), on the port
budgets from the floorplan and the RTL of commit 4707a55. Since then the
bank's port budgets were revised once from flat timing, the control
register's error log was mended (ERR_LOG0.overflow for a tag error and a
beat-0 word error of one operation; RTL frozen again at commit 1066077),
and the top is closed against the bank's budgets through the bank's views.
On the head, the bank B18 reads SIGNOFF PASS (setup +5.2 ps at SS, hold
+7.2 ps at FF, `runs/llc_bank_b18.rst`), and no top held to its budgets
has reached sign-off (section 2): the head has no signed-off top. T22
stopped at global route on congestion; its three causes were found and
mended in the top's route stages, and T26 (`runs/llc_slice_t23.rst`)
routes globally without overflow. T27 (`runs/llc_slice_t27.rst`), T26
carried on with a stage that gives back the setup its hold sessions' delay
cells took (SS setup +11.2 ps, FF hold +11.7 ps on the global route), has
not finished its detailed route: it has stood at 5 violations since pass
35 (two spots at x 65 um, y 4.5 um), after 441 to 446 in passes 13 to 15
in the two windows near the south edge where the band of channel pins
starts and ends, which the scan ports' nets from the edge's two ends
enter.**

The first full pass (RTL of commit e1f0cac) routed both levels, streamed
them to GDS, ran `signoff` on each and timed the slice flat: the bank (B5)
read SIGNOFF OPEN and the top (T9) SIGNOFF FAIL. Flat timing then showed
every spine flight losing 150 to 250 ps a bank row, so the RTL was changed
once after its freeze to put a register stage on every spine flight
(*Irvine-LLC specification*, section 6.6), and frozen again at commit
4707a55. A second change, in the control register's error log alone, was
made for a failing test (`runs/runs.rst`, section 3); the RTL is frozen at
commit 1066077.

On the staged RTL the bank B14, rebuilt from an empty build folder, reads
**SIGNOFF PASS** (commit 07054b8, recorded in `runs/signoff.csv`): setup
+2.4 ps at SS, hold +6.8 ps, port skew 32.8 ps, IR drop 0.64%, drc and lvs
clean (`runs/llc_bank_b14.rst`).

The top T19, built on B14's final views, reads **SIGNOFF PASS**
(`runs/llc_slice_t19.rst`, figures in section 1, recorded in
`runs/signoff.csv`). Three causes found on T17 and T18 made the
difference:

- the kit's clock gates carry their clock arc under a condition that left
  every register behind a gate unclocked in the flow's own shift-mode
  timing, so the flow never saw the AXI4-Lite inputs' hold check that
  sign-off times (T17: -74.1 ps); the flow's timing sessions now read the
  sequential libraries with that condition dropped
  (`runs/llc_slice_t18.rst`, section 2);
- slew is repaired at global route with a 45% margin, since the return
  chain's row-to-row nets read 1.8 times their estimate once extracted;
- shift-mode hold at FF is repaired with 12 ps, not 20, and every input
  with 20 ps more: on T17 the paths between registers moved by -1 to -2 ps
  from global route to sign-off, the paths from the inputs by -21 to -26
  ps. T18's 20 ps put some 4,600 cells on scan inputs that T17 had met
  unrepaired, and its detailed route did not converge in the south band;
  T19's routed in 7 passes.

The flat run of T19 with B14 (F8) then missed by 3.1 ps of setup and
4.3 ps of hold on paths across bank ports that the top's own timing reads
at +49.7 and +6.7 ps: the bank's Liberty views put every port at the
clock arrival of the bank's mean register. A flat ECO stage (5_5_flat)
now times the top flat with every bank copy's own netlist and SPEF and
swaps the threshold flavour of the top's cells on those paths; with it
the flat run F10 passes in every mode and corner (`runs/flat_f8.rst`).

## 1. Targets and measured results

Each figure names its run (`runs/runs.rst`) and the commit that recorded
it. On the revised port budgets, B18 is the signed-off bank (commit
239a6b7; B17 and B16 before it read the same way), and T21 (SIGNOFF FAIL)
with its flat run F11 is the latest top that reached sign-off, built on
B16 before the top was held to the bank's budgets; the figures below
"revised budgets" are theirs. Figures of B5, T9, F2 and F3 come from the RTL of commit e1f0cac and
do not describe the staged RTL. B14 is the signed-off bank of the staged
RTL (SIGNOFF PASS, commit 07054b8), T19 the signed-off top on B14's final
views (built at commit 55ffaa3; its flat ECO and final sign-off at the
commit that brought this README), F8 and F10 the flat runs of T19 with B14
before and after the flat ECO, T17 the earlier routed top (commit
fb1b2dc) and F7 its flat run. Every slack rests on the SRAMs' typical-only
views and is an estimate in that respect.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Setup at SS, 940 ps, 30 ps uncertainty | 0 ps | revised budgets: bank +5.2 ps at SS by sign-off (B18 and B17, SIGNOFF PASS; B16 +2.2 ps); top +3.5 ps at SS by sign-off on T21 (SIGNOFF FAIL on slew and the bank abstract, section 2); flat +3.1 ps at SS on F11 (T21 with B16). Budgets from the floorplan: bank +2.4 ps at SS by sign-off (SIGNOFF PASS); top +11.9 ps at SS, +171.0 ps at TT by sign-off on T19 after the flat ECO (SIGNOFF PASS; +13.5 ps before it); flat +6.3 ps at SS on F10 (T19 after the flat ECO with B14; F8 before it read -3.1 ps on one spine flight into bank 3). Earlier: top +7.0 ps by sign-off on T17, flat -0.8 ps on F7. Routed, e1f0cac: top -142.8 ps, flat -189.8 ps | B18 (239a6b7), B17 (c9f0055), B16 (ff1ba8e), T21 (1ebddd1, ECO stages ff1ba8e), F11; B14 (07054b8), T19 (55ffaa3, flat ECO at 4c75e95), F10, F8 (55ffaa3), T17 (fb1b2dc), F7; T9 (b0cfab9), F3 (fa16679) |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | revised budgets: bank +12.4, +13.0 and +7.2 ps at SS, TT and FF by sign-off (B18 and B17; B16 +6.3 ps at FF), its outputs +19.2 ps at FF on their -60 ps budget; top +13.6, +7.0 and +1.1 ps on T21 in both modes; flat (F11) +13.6 ps at SS and +1.1 ps at FF in both modes. Budgets from the floorplan: bank +6.8 ps at SS, +9.2 ps at TT and +7.5 ps at FF by sign-off, in both modes; top by sign-off on T19 after the flat ECO +19.9, +10.4 and +3.6 ps at SS, TT and FF in func and in shift mode (T17: shift -74.1 ps on the AXI4-Lite inputs); flat (F10) +4.8 ps at SS and +0.9 ps at FF in both modes (F8 before the flat ECO: -4.3 ps at FF on ten error-event paths from bank 0). Routed, e1f0cac: flat -37.6 ps at FF | B18, B17, B16, T21, F11; B14, T19, F10, F8; T17; F3 |
| Slice port budgets: request 330, write 380, fill 420 ps in; read 470, victim 510 ps out; AXI4-Lite half its period | met by the top's SDC | the top's SDC passes the `sdc` check of sign-off, also in the early run of the staged RTL | T9 (0d1cb49), CI (69a901c) |
| Bank port budgets, before and after revision, in every placement | every port inside its budget at the pin, flat slack at least 0 ps | revised once from F7 (the plan, section 12), in the SDCs since 44cdcbb and the sign-off configuration since 35b31b9. Not met on the revised budgets: F11 (T21 with B16) has every port group at flat slack of 3.1 ps or more, but the top delivered inputs outside their budgets (at the loads: `wr_data` up to 639.3 ps against a -max of 530, `wr_poison` 432.3 against 430, and the `req_`, `rst_n`, `wr_` control and `cfg_` inputs 6 to 55 ps earlier than their -min at FF). The top is now held to the budgets through the bank's views (B18) and the flat report fails on any pin outside its budget; no top has been built to a flat run on them yet. `doc/port_budgets.rst` is F11's table from the generator of commit b5a67da, which listed the outside delays without judging them; `doc/port_budgets_before.rst` is F10's, before the revision. The set before revision is in `constraints/llc_bank_budgets_before.tsv` | F11, F10 |
| Read hit latency, farthest bank | 12 cycles | 12 cycles in every bank | bench (1066077, in B18's sign-off run; 4707a55 before) |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench (1066077, in B18's sign-off run; 4707a55 before) |
| Bank starting utilization | 54% | 53.9% (54.5% with scan flops) | B1 (4972b59), B2 (6581d39) |
| Channels between partitions | 10 um | 1.92 um, all six | F4 |
| Routing layers | bank M1-M6, top M1-M7, M8-M9 power | bank M2-M6, top M2-M7, grid on M8-M9; sign-off `routing` passes | B5 (00c711b), T9 (b0cfab9) |
| SLVT share | 35% | 1.46% of 235,907 cells flat (F11: T21 with B16); 1.33% of the bank's cells (B14); 1.23% of 228,531 cells flat (F10 full report: T19 with B14) | F11, B14, F10 |
| Clock skew across both levels | 100 ps | flat 89.5 ps at SS and 72.4 ps at FF on F11 (T21 with B16; the bank alone: port skew 25.4 ps); flat 82.6 ps at SS and 67.0 ps at FF over 26,992 register and SRAM clock pins (F10: T19 with B14), the top's registers spreading the whole 82.6 ps; F7 (T17) read 88.9 ps, F4 216.7 ps. Each bank copy spreads 56.6 ps at SS; the bank alone: port skew 32.8 ps at SS (limit 47 ps) by sign-off | F11, F10, F7, B14 |
| Static IR drop, bank and top shares | 1% and 2% | bank 0.61% on VDD and 0.62% on VSS (B16); top 0.93% and 0.99% (T21); 1.61% in all (F11). Before: bank 0.64% on VDD and VSS by sign-off (B14); top 1.14% on VDD and 0.98% on VSS by sign-off on T19, fed at the bumps; 1.78% in all by the flat report (F10) | B16, T21, F11; B14, T19, F10 |
| Scan chains | 250 flops, none across a partition | 156 chains: 128 bank chains of 158 to 159 flops, 28 top chains of 235 to 236, none across a partition by the flat check (F10, R1); the shift simulation passes through all 156 chains of T19 with B14 (780 checks) | F10, R1, T19 (64901ea) |
| DRC and LVS | clean | staged RTL: bank DRC and LVS clean by sign-off (B14); top DRC (258 rules), routing and LVS clean by sign-off (T19). e1f0cac: top DRC clean (T8) | B14, T19; T8 (8ed5909) |
| Cells | about 185,000 | staged RTL: 146,220 synthesized (bank 15,738 x 8 with its SRAMs, top 20,316); on the revised budgets B16's final bank 24,018 cells with taps (x 8 = 192,144) and T21's top 43,763, 235,907 flat (F11); B14's final bank 23,126 cells with taps (x 8 = 185,008) and T19's routed top 51,273 without fillers (236,281 in all) | B16, T21, F11; B14, T19 |
| SRAMs | 88 | 88 | B8, T11 |
| Outline | bank 30,100-30,720 um2, slice 283,000-288,700 um2 | bank 167.616 x 181.440 um (30,412 um2); slice 375.246 x 761.670 um (285,814 um2) | B8, T11 |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Closed and open

Closed on the revised budgets: the bank, SIGNOFF PASS on B16, B17 and
B18 (recorded in `runs/signoff.csv`), its views bounded by the budgets and
its abstract reached at every pin by the router (`make
llc_bank-check-access`). The function of the RTL of commit 1066077: the
sign-off command's lock, design, bench, coverage and mutant checks pass
(the `errors` test now holds the tag-and-word cases of one operation).
Closed before the revision:
latency and read interval on the staged RTL, the bank's starting
utilization, channels, routing layers, SLVT share, scan chain lengths and
partition crossings (flat), SRAM count and outlines. The bank of the staged
RTL (B14) and its top (T19): every check of the sign-off command, SIGNOFF
PASS on each, recorded in `runs/signoff.csv`. Flat timing of T19 with B14
in all eight placements (F10): setup and hold in func and shift at SS and
FF, no violation; clock skew across both levels 82.6 ps at SS and 67.0 ps
at FF. The shift simulation through all 156 chains of the staged slice (T19 with B14). Release run R1: both levels SIGNOFF PASS under the release bars from an empty build folder (section 5).

Open:

- Top on the revised budgets: no top held to the bank's budgets has
  reached sign-off. T22 (`runs/llc_slice_t22.rst`), on B18's views,
  stopped at global route with an overflow of 528. Probes on its database
  (`runs/llc_slice_t23.rst`, `flow/llc_slice/diag/route_probe.tcl`) found
  three causes, mended in commits 944cd0c and f9f7dc7: the M4 reserve cut
  the gcell rows at the banks' port edges to fewer tracks than pins; the
  clock nets between buffers had M6 as their only horizontal layer, which
  the register tree overflowed in the band (they now take M4 to M7); and
  the rows above the base stage box lacked one to three vertical tracks
  (M7 now keeps all its tracks at global route). The placement stages now
  leave the paths into the bank pins to the global route, where the clock
  zones stand at their final aim: T22's placement stages had put 1,029
  hold buffers on them, T26's global route needed 53. T26, built on B18's
  routed-stage views, met hold in every hold session on the global route,
  but its functional hold session left SS setup at -36.2 ps (-41.1 ps after
  the last session) on the fill buffer's input registers: the repair put
  HB4 delay cells on `fill_data` inputs at -3.4 to +4.0 ps of FF hold, and
  the legalizer's moves among the south-edge pins added about 35 ps more.
  The new stage 5_2_recover (`flow/llc_slice/5_2_recover.tcl`) makes such
  delay cells smaller while every path through them keeps 32 ps of hold;
  on T27 (T26 carried on from 5_2_hold) it made 21 smaller and took SS
  setup on the global route to +11.2 ps, FF hold staying at +11.7 ps.
  T27's detailed route stood at 441 to 446 violations in passes 13 to 15,
  has stood at 5 since pass 35 (two spots at x 65 um, 4.5 um from the
  south edge), and was still running at landing. Of the 423 reported
  after pass 16, 327 lay in x 62 to
  68 um and 64 in x 288 to 294 um, within 10 um of the south edge: where
  the band of channel pins (one at every M5 track) and their first stages
  starts and ends. The 312 scan ports sit at the two ends of the edge, 89
  of them more than 30 um from their first cell, and scan nets from the
  west end run along the bottom rows into the band's start (read on five
  of them); the fix (those nets' buffers out of the band, or the scan
  pins beside their chains) is not made. The route was still running at landing; T27's ECO
  stages, sign-off and the flat run F12 were not run. T21 read SIGNOFF FAIL on two causes in the
  bank that B17 mended (`runs/llc_slice_t21.rst`), and its flat run F11
  left inputs outside their budgets (section 1).
- Port budgets: the flat report now fails on every pin whose outside
  delay leaves its budget, measured at the pin with the bank's own wire
  between the pin and its loads or driver taken off (up to 72 ps on
  `wr_data`). It has not yet run on a pair built after that change.
- The flat report of F11 read 4 failures besides: in each session the flat
  script's consistency check found one to three bank `err_` outputs whose
  port-table slack differed from the worst path through them by 7 to 10 ps
  (all over 99 ps of slack), on the ports that B16's delay cells drove.
  Not investigated further.
- Weaknesses found by reading the RTL and left as they are: a write of
  INJECT with `arm` set that lands on the very edge at which the hardware
  would clear `arm` for the same bank keeps `arm` at 1, and the bank's
  used flag then holds off every later injection until `arm` is written
  to 0 (the testbench arms only after `arm` reads 0, as
  *Irvine-LLC ports and registers*, section 5.2, asks). The reference
  model logs one TAG event a lookup, while the control register now sets
  overflow when two ways fail parity in one lookup; no sequence of the
  ports can make two failing ways in one set, so the bench cannot tell.
  Two bad words in one beat set overflow too, but no test makes them,
  since an injection corrupts one word. The ports table gives
  `err_tag_count` "at t5", while the bank registers it with `err_valid`
  at t7.
- The ECO with new cells (5_4_eco) could not be routed on T16 or T17: its
  detailed route stops on pins without access point (DRT-1231) and the
  reroute of every net stalls (2,605 violations on T17). It is out of the
  chain; the flavour ECO and the flat ECO mend only what a threshold swap
  can.
- The top's zone balance at global route learns each zone's delay-buffer
  step from a reading that puts every zone about 100 ps late right after
  its incremental route; the divider zone ends about 35 ps after its aim
  (T17 and T19: 658.4 ps against 623.9; R1: 659.2), which widens the top's
  register spread. The fix (each step measured against the banks'
  registers in the same reading) is identified but not made or run.
- The shift sessions' 20 ps margin on the inputs covers the mean move
  from global route to sign-off but not the worst: on T19 the inputs'
  endpoints moved by -14 to -20 ps on average and up to -24.2 ps
  (`runs/llc_slice_t19.rst`, section 9); the worst hold by sign-off is a
  few ps at FF on both T19 and R1.
- The top does not repeat exactly from an empty build folder (the
  detailed placement's mirroring step, section 3), so a rebuild of the
  same commit gives another top layout, which has to be signed off again.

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
simulation, each of the project's checkers on a bad input (the pin access
check of the bank abstract among them), and the document build, and prints
`ci: N passed, N failed`. `make llc_bank-check-access` runs the pin access
check on the bank's delivered abstract and is part of the bank's sign-off
target.

`make` builds both levels to GDS and their hand-off views. Each stage is
pinned to the thread count of the run that signed off (bank: tree, global
and detailed route on 12 threads, the rest on 8; top: synthesis to the hold
repair at placement on 6, the rest on 8), so the machine needs 12 cores
free for the bank's routes; `BANK_THREADS=` or `SLICE_THREADS=` on the
command line sets every stage of a level at once. From an empty build
folder the release run R1 (`runs/release_r1.rst`) took 1 h 56 min for the
bank, which came out byte for byte as B14, and about 2 h 15 min for the top
to its final database. Since commit 9a3b3c8 the top is placed and routed on
the bank's routed-stage views (`build/llc_bank/views_5_2_route`) while the
bank's ECO rounds run, and its ECO stages, final database and views read
the bank's final views; T21 so reached its final database about 4 h after
the bank's synthesis began, a rerun of the bank's trim round included. The top does not repeat exactly: the detailed
placement's mirroring step (`optimize_mirroring`) flipped 14,847 cells in
R1 against 14,848 in T19 from the same global placement, a
non-determinism of that step in the installed OpenROAD (its pull request
"dpl: make optimize_mirroring deterministic" came after it), so each
rebuild of the top is a new layout.

`make -j3 signoff` builds both levels, runs the sign-off command on the
bank beside the top's flow and then on the top, times the slice flat
beside the top's sign-off and writes the flat report last
(`SIGNOFF_FLAGS=--release` applies the release bars). `make flat-report`
runs the project's own checks across both levels on their own, and
`make flat-budgets-revise` derives the bank's port budgets from a flat run
(`doc/plan.rst`, section 12).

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
| Bank abstract, timing models (each input's checks at its budget), netlist, constraints | `build/llc_bank/views/llc_bank.lef`, `llc_bank_{SS,TT,FF}.lib`, `llc_bank.v`, `llc_bank_func.sdc`, `llc_bank_shift.sdc` | `llc_bank-views` | - |
| Bank database and parasitics | `build/llc_bank/6_final.odb`, `6_final.spef` | `llc_bank-final`, `build/llc_bank/6_final.spef` | - |
| Flat timing reports | `build/flat/report.rst`, `build/flat/timing/` | `flat-report` | reads |
| Bank port budgets and flat slack, generated | `doc/port_budgets.rst`, F11's table (T21 with B16) from the generator of commit b5a67da, which did not judge the outside delays (section 1); `doc/port_budgets_before.rst`, the same table from F10 (T19 with B14) before the revision | `flat-budget-table` | reads |
| Integration notes | `doc/integration.rst` | - | reads |
| Ports and registers | `doc/interface.rst` | - | reads |

## 5. Release 1.0

Release 1.0 is commit **7bbeb30**. Run R1 (`runs/release_r1.rst`) started
from a clean clone of commit e69e515 with an empty build folder and an
empty `HOME`, with `make -j3 signoff SIGNOFF_FLAGS=--release`. It stopped
after 4 h at the top's flat ECO on a cell name with an escaped slash;
7bbeb30 mends that lookup and nothing else, and the same build folder
continued on it (only the flat ECO and the stages after it ran again).
That continuation is the one departure from a single clean run. Compute
time 5 h 20 min.

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/flat/report.rst: 0 failures

- Bank: byte for byte B14 (setup +2.4 ps at SS, hold +6.8 ps, IR 0.64%,
  23,126 cells).
- Top: a new layout, T20, since the detailed placement's mirroring step
  does not repeat. Setup +6.7 / +167.7 / +220.0 ps at SS / TT / FF; hold
  +20.5 / +12.0 / +1.6 ps in func and shift; shift removal +22.8 ps at
  FF; worst slew 300.5 ps; IR 0.94% on VDD and 0.98% on VSS; drc, lvs and
  routing clean.
- Flat (T20 with the bank): setup +3.1 ps at SS, hold +1.6 ps at FF in
  func and shift; skew 80.6 ps at SS and 63.0 ps at FF; SLVT 1.22% of
  228,732 cells; IR 1.62% in all; 156 chains of at most 236 flops;
  latency 12 cycles, interval 2.0.

Open at the release: the budget revision is not closed on (B15 misses by
7.3 ps of setup and 0.4 ps of hold); 5_4_eco is out of the chain; the zone
step fix is not made; the flat hold margin at FF is 1.6 ps; a rebuild of
the top gives another layout. The figures in section 1 name their own
runs; R1's are those above.
