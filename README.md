# Irvine-LLC data slice

Irvine-LLC is the data slice of a server processor's last-level cache, with
poison containment, implemented in ASAP7 at 1.06 GHz (940 ps). A slice holds
256 KB in eight banks. Each bank (`llc_bank`, 64 sets of eight 64-byte ways,
eleven SRAMs) is hardened once and placed eight times around a spine. The top
(`llc_slice`) holds the request port, hazard table and scheduler, the fill and
write buffers, the merge crossbar, the victim encoder, the control registers
and the four credit-based 256-bit channels. Single-bit errors are corrected;
an uncorrectable word poisons its 16-byte chunk instead of stopping the
machine. The specification is `doc/plan.rst`, the ports and registers
`doc/interface.rst`.

**The design is not signed off.** Both levels are synthesized and placed at
940 ps. The bank is routed with no router violation and passes DRC, LVS,
equivalence and gate-level simulation, but misses setup, port skew, slew and
IR drop; the top has its clock tree but is not routed. See section 3.

<img src="doc/images/llc_slice_placed.png" width="200" alt="Placed slice: eight banks, spine and south band">

## 1. Targets and measured results

Each figure names the run that made it (`runs/runs.rst`). Figures from the
SRAMs' typical-only views or the top's provisional bank views are estimates.
B5 is the bank's first whole `signoff run`; the top has not had one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 940 ps | 0 ps | bank -95.4 ps on extracted parasitics (115 endpoints); top -87.5 ps after the clock tree, -180.9 ps on global-route parasitics (estimate) | B5, T3, T4 |
| Hold at SS and FF | 0 ps | bank +0.6 ps at every corner; top -76.0 ps at SS on global-route parasitics (estimate) | B5, T4 |
| Port budgets of the top | locked limits | SDC holds them (early sign-off `sdc` passes) | CI |
| Read hit latency, farthest bank | 12 cycles | 10 cycles | bench, workload run |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench, workload run |
| Partition starting utilization | 54% | 53.9% (54.5% with scan flops counted) | B1, B2 |
| Channels between partitions | 10 um | 1.92 um | T1 |
| Routing layers | bank M1-M6, top M1-M7, M8-M9 power | bank routed on M2-M6 | B5 |
| SLVT share | 35% | bank 0.6%, top 0.3% | B5, T1 |
| Skew, both levels | 100 ps | bank port-register skew 87 ps (sign-off bar 47 ps); top registers spread 174 ps at SS; flat skew not measured | B5, T3 |
| Static IR drop | 1% bank, 2% top | bank 5.04%, local to the rows above the tag SRAM; top not measured | B5 |
| Scan chains | 250 flops, none crossing a partition | bank 16 chains of 153 to 154; top 24 chains of 185 to 186 | B2, T2 |
| DRC and LVS | clean | bank clean | B5 |
| Cells | about 185,000 | 139,779 synthesized (bank 15,601 x 8, top 14,971); 204,695 placed with repair buffers and scan (bank 22,893 x 8, top 21,551) | B4, T1 |
| SRAMs | 88 | 88 | B1, T1 |
| Flat timing across both levels | 0 ps | not run yet | |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Tools and tests

The project needs the installed `signoff` command, which is its sign-off (only its verdict SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with docutils. `make model` also needs Rumur
(`apt-get install rumur`), and runs outside CI.

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bank flow through placement with the floorplan and scan checks,
early sign-off of both levels, the four-state reset simulation, the scan shift
simulation, each of the project's checkers on a bad input, and the document
build. It prints `ci: N passed, N failed`.

Other targets: `make llc_bank-place`, `llc_bank-route`, `llc_bank-views`,
`llc_slice-place`, `scan-shift`, `xcheck`, `model`.

## 3. Open items

The open items stand in `signoff/pending`, each with its figure.

- Bank: setup at SS misses by 95 ps on write-data inputs padded by hold
  buffers, the beat-0 write-capture clock branch runs 87 ps late, 11 pins
  break the slew limit, and static IR drop is 5.04% in the rows above the tag
  SRAM (run B5). The ECO stage on extracted parasitics has not finished.
- Top: the bank's abstract LEF covers its M6 supply straps and M4 pins, so the
  top still runs on provisional bank views; setup misses at the fill and
  write buffers' clock-gate enables, which come straight from input ports in
  the cycle they are used; the top's own clock spread is 174 ps; it is not
  routed.
- Flat timing and skew across both levels, the port-budget table, and the
  top's IR drop have not been run.
- One functional-mode exception is written in the top's SDC: a false path to
  `scan_out`, which the specification defines only in shift mode.
- One mutant of the AXI read-address register survived once; it changes no
  output that any bench can observe (the core side samples the address on the
  next core edge), and later draws caught all 20 control mutants.
