======================================================================
llc_slice T18: clock gates clocked in shift mode, slew at global route
======================================================================

1. Run
======

T18 rebuilds the top of the staged RTL (commit 4707a55) on B14's final
views from T17's global route (5_1_grt, unchanged) with
``make llc_slice-hold``, ``llc_slice-route``, ``llc_slice-swap`` and
``llc_slice-final`` at ``SLICE_THREADS=8``.

What changed against T17 (runs/llc_slice_t17.rst), each from a cause read
on T17:

- **Clock gates clocked in the flow's shift sessions** (new script
  ``flow/common/timing_liberty.sh``, read by ``load_parasitics.tcl``). T17
  missed shift-mode hold by 74.1 ps at SS by sign-off on the AXI4-Lite
  inputs, where the flow's shift sessions read +7.1 ps. The platform's
  clock gates (ICGx*) carry their clock arc CLK -> GCLK under the
  condition ``(ENA) + (!ENA * SE)``. In shift mode SE is a case constant 1
  and ENA is not constant, and the flow's OpenROAD then passes no clock
  through any gate: every register behind one was unclocked in the flow's
  shift sessions (the AXI port on the divided clock, the write and fill
  buffers' slots, the merge crossbar), so their hold checks did not exist
  there, and the register the shift-mode ports are timed from
  (``at_mean_arrival``) was chosen without them. Section 2 gives the
  reading that found it.
- **Slew repaired on the global route at SS with a 45% margin** (new
  first session of 5_2_hold, ``slew:SS:45``), followed by setup repair
  with 5_1's 30 ps margin. T17 missed the 320 ps limit on 14 pins by
  sign-off, 12 of them on the return chain's row-to-row nets (an OR3x1
  driving about 92 um), which read 1.6 to 1.8 times their global-route
  estimate once extracted (370.6 ps against 206.4 ps on the worst).
- **Shift sessions guarded for functional setup.** Shift mode times the
  data inputs, which functional mode times too, and the shift sessions do
  not see functional setup. The functional session at SS writes the nets
  of its paths under 60 ps of setup slack, and the shift sessions leave
  them without hold buffers (5_2) or flavour swaps (5_4_swap). The AXI4-Lite
  inputs get 20 ps more hold margin in 5_2's shift sessions (section 2).
- **Flavour ECO order**: func at SS and FF, func at FF, then shift at SS
  and FF, which now repairs data inputs too.

2. Finding the shift-mode difference
====================================

T17's final database was timed in shift mode at SS on sign-off's SPEF
with the flow's ``load_corners_with_parasitics``:

- With the platform's libraries the flow chose
  ``u_fill_buffer/in_data[105]`` as the shift-mode reference register and
  read hold +23.2 ps. ``report_checks -to
  u_axi_port/axi_rvalid$_SDFF_PN0_/D -unconstrained`` found the path
  unconstrained, its register's D and SI pins alike, with the clock
  present on its CLK pin: the capture check did not exist.
- With the clock gates' condition dropped (the libraries that
  ``timing_liberty.sh`` writes) the same session chose sign-off's
  reference register, ``u_hazard_table/entry_addr[2][7]``, and read
  -74.15 ps on ``axi_rready`` into ``u_axi_port/axi_rvalid``, sign-off's
  figure (-74.1 ps). The reference register's clock arrives at 706.0 ps and
  the AXI register's, behind the divider's gate, at 835.1 ps.
- Functional mode reads the same with either library (setup +7.0 ps, hold
  +23.9 ps at SS): there the divided clock is a generated clock on the
  gate's output.

The AXI4-Lite inputs have 580 ps of functional setup slack at SS (the
``axi_wvalid`` path into ``write_data[19]``), so hold buffers on them cost
nothing in functional mode.

On T17's routed database the new flavour ECO sees the misses too: its
shift session reads -77.1 ps at SS and -70.3 ps at FF on the extracted
wires, and threshold swaps alone take them only to -74.8 ps (26 swaps):
the repair has to come from hold buffers on the global route.

3. Figures up to the detailed route
===================================

Figures of the flow (``build/llc_slice/reports/5_2_hold_*.txt``), on the
global route's estimate. In the shift sessions the AXI4-Lite inputs'
minimum input delay is 20 ps lower than the constraints', so their own
slack is 20 ps above the figure shown.

=====================  ==================================================
session                figures
=====================  ==================================================
slew SS, 45%           pins over 176 ps: 1,880 (worst 274.7 ps) -> 76
                       (worst 192.3 ps); 907 buffers in 453 nets, 44
                       cells resized; setup +29.9 -> +26.5 ps; 48,325
                       cells
func SS+FF, 12 ps      FF hold -14.5 -> +8.8 ps, SS hold +2.9 -> +23.9 ps,
                       setup +26.5 -> +26.3 ps; 2,404 hold and delay
                       cells; 50,729 cells. 183 nets on functional paths
                       under 60 ps of setup slack written for the shift
                       sessions
func FF, 8 ps          -0.2 -> +8.8 ps, 5 cells
shift SS, 20 ps        -55.0 -> +20.1 ps (-75.0 with the AXI4-Lite
                       inputs' 20 ps), 78 endpoints, 212 buffers, all on
                       the AXI4-Lite inputs; reference register
                       ``u_victim_encoder/vic_poison[1]``
shift FF, 20 ps        -12.0 -> +12.3 ps (-23.0 with the 20 ps), 4,653
                       endpoints; 55,530 cells (T17: 52,614)
=====================  ==================================================

The shift FF session sees more endpoints than T17's (2,720) because the
gated registers' scan paths are timed now; by sign-off on T17 those met
without repair, so part of its 4,614 cells serve the 20 ps margin only.

4. Detailed route
=================

The detailed route (8 threads) read 33,394 violations after its first
pass (T17: 24,641), then 11,553, 9,535, 3,794, 3,067, 2,736, 2,419,
2,257, 1,964, 1,532, 1,389, 1,354, 1,234, 1,104 and 1,018 (T17 was at 172
after its sixth pass and at 0 after its thirteenth). It was stopped in its
seventeenth pass, after about 3 hours, losing about 9% a pass; it left no
database. Of the 1,964 at the eighth pass (report
``5_3_route_drc.rpt-8.rpt``), 1,466 lie in one 20 um square of the south
band at x 280 to 300 um, y 0 to 20 um, 251 at x 260 to 280 um and 148 at
x 320 to 340 um (the AXI4-Lite port), mostly end-of-line keep-out and
shorts on M2 to M4. In the box x 278 to 300 um, y 0 to 12 um the cells
take 191.4 of 264 um2 (T17: 182.6), 705 of them hold buffers (T17: 593),
among the fill, victim and read port pins and their port buffers. The
slew session's buffers went into the spine (785 of its new cells), not
into that box.

Section 5 gives what follows from it.

5. What is open
===============

- T18 has no routed database, so no extracted or sign-off figure: its
  route was stopped at 1,018 violations.
- The density of the south band at x 260 to 340 um, where the hold
  buffers of the fill and victim inputs at FF and of the AXI4-Lite inputs
  in shift mode sit beside the port buffers. One idea was judged at
  global route on a copy of the same global route, outside the chain: the
  HB delay cells freed in the shift sessions too. Shift SS took 96 cells
  instead of 212 (-55.0 -> +19.4 ps) and shift FF ended at +15.2 ps, 55,180
  cells in all (T18: 55,530), but with 7,299.7 um2 of cell area against
  7,195.5, and the box x 278 to 300 um, y 0 to 12 um held 196.2 um2
  (T18: 191.4). It does not relieve the hotspot and was not kept.
- What the hold buffers in that box serve, traced through each chain of
  hold buffers to its sink on T18's 5_2_hold database: 368 scan inputs
  (SI), 176 of them the write buffer's slot registers and 52 the fill
  buffer's, which shift mode times only since T18 and which met shift
  hold by sign-off on T17 without any repair; 278 port buffer inputs of
  ``wr_data`` and ``fill_data`` (functional hold at FF); 71 data inputs.
  The shift FF session's 20 ps margin thus spends cells on scan paths
  that met unrepaired. A smaller shift FF margin for them, or hold met by
  the band registers' clock, is the change left to judge at global
  route.
- A slew session that sizes drivers up before it buffers was tried on a
  copy of the same global route, outside the chain: 477 of the 492 drivers
  over the target took a stronger size, but the design repair after it
  stopped on ``EST-0104 inconsistent parasitics state``, twice, and the
  run was stopped.
