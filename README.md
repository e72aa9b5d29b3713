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
940 ps; the bank is being taken through routing. See section 3.

<img src="doc/images/llc_slice_placed.png" width="200" alt="Placed slice: eight banks, spine and south band">

## 1. Targets and measured results

Each figure names the run that made it (`runs/runs.rst`). Figures from the
SRAMs' typical-only views or the top's provisional bank views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 940 ps | bank placed WNS +1.7 ps, top placed WNS +0.2 ps (estimate) | B2, T1 |
| Setup at SS after global route | 0 ps | bank -78.5 ps | B4 |
| Hold at FF after global route | 0 ps | bank -8.1 ps | B4 |
| Read hit latency, farthest bank | 12 cycles | 10 cycles | bench, workload run |
| Read line interval, hits over all banks | 2.0 cycles | 2.00 cycles | bench, workload run |
| Partition starting utilization | 54% | 53.9% (54.5% with scan flops counted) | B1, B2 |
| Channels between partitions | 10 um | 1.92 um | T1 |
| SLVT share | 35% | bank 0.6%, top 0.3% | B4, T1 |
| Scan chain length | 250 flops | bank 16 chains of 153 to 154 | B2 |
| Cells | about 185,000 | 139,779 synthesized (bank 15,601 x 8, top 14,971); 204,695 placed with repair buffers and scan (bank 22,893 x 8 after global route, top 21,551) | B4, T1 |
| SRAMs | 88 | 88 | B1, T1 |
| Skew across both levels | 100 ps | not measured yet | |
| Static IR drop | 1% bank, 2% top | not measured yet | |
| Flat timing, both levels | 0 ps | not run yet | |

`NUM_BANKS` is 8, the largest legal value, because eight banks come nearest
185,000 cells.

## 2. Tools and tests

The project needs the installed `signoff` command (the project's sign-off),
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

- The bank is between global and detailed routing; setup at SS misses by
  78.5 ps on global-route parasitics (run B4). The top has no clock tree or
  routing yet.
- Skew across both levels, IR drop, flat timing and the port-budget table
  are not measured yet.
- No level has had a whole `signoff run`, so nothing is signed off.
