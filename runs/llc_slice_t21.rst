=====================================================================
llc_slice T21 and flat run F11: the top on B16, after the revision
=====================================================================

1. Run
======

T21 is the top built from an empty build folder on the bank B16
(``llc_bank_b16.rst``), the first top on the revised port budgets. Its
stages from the floorplan to the detailed route ran on B16's routed-stage
views (``build/llc_bank/views_5_2_route``, commit 9a3b3c8 onward), beside
the bank's ECO rounds, in ``make -j3 signoff`` at commit 1ebddd1 (01:07 to
02:46 UTC, 2026-12-24); its extraction followed on the same commit. Its
ECO stages, final database and views ran on B16's final views at commit
ff1ba8e (03:45 to 04:08), and ``signoff run signoff/llc_slice.toml -j 8
--record`` after them (4,044 s, most of it drc). Synthesis ran at 4c75e95;
no input of it changed since. Stage thread counts are the pinned ones.

2. Figures through the flow
===========================

=====================================  =====================================
stage                                  T21
=====================================  =====================================
repair at placement (4_2), SS          setup -21.9 to +8.8 ps; hold -73.8
                                       to +1.4 ps
hold at placement (4_3), FF            -13.4 to +5.9 ps
global route (5_1), SS, after repair   setup +29.6 ps, hold -8.1 ps
hold steps (5_2)                       func FF -16.8 to +10.5 ps, shift FF
                                       -2.6 to +10.1 ps
detailed route (5_3)                   0 violations in 5 passes
flavour ECO (5_4_swap), extracted      func SS setup -46.5 to +3.5 ps (8
                                       swaps); FF hold -0.9 ps left
                                       (``u_fill_buffer/in_data[215]/SI``)
flat ECO (5_5_flat)                    flat setup -15.0 to +3.1 ps at SS
                                       (1 swap), flat hold -0.85 to +1.10
                                       ps at FF (5 swaps)
placed cells (sign-off)                43,763
=====================================  =====================================

Setup lost about 82 ps from the global route (+35.6 ps after the hold
steps) to the extracted routed stage (-46.5 ps), against 63 to 70 ps on
the earlier tops; the flavour ECO closed it.

3. Sign-off
===========

::

   SIGNOFF FAIL llc_slice (not signed off): 27 passed; failed: macros,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ====================================================
check                  figure
=====================  ====================================================
setup                  +3.5 ps at SS (``u_core_reset/stage_two`` to
                       ``u_error_register/event_valid[5]``), +166.3 ps at
                       TT, +214.9 ps at FF
hold, func and shift   +13.6 / +7.0 / +1.1 ps at SS / TT / FF
removal, shift, FF     +11.7 ps
clock slew at TT       59.0 ps (limit 60)
IR drop                0.93% on VDD, 0.99% on VSS (limit 2%)
drc, lvs, routing      clean (586 of 2,926 windows), pass, pass
electrical             **fail**: slew over 320 ps on 8 pins at SS (worst
                       573 ps) and 1 at TT (369 ps)
macros                 **fail**: ``lef/llc_bank``, the M4 obstructions
                       differ from the LEF that the layout was made with
=====================  ====================================================

Both failures come from the bank, and both are fixed in the bank's flow
(commit c9f0055), not in the top:

- **Slew.** The eight pins are the inputs of the top's first repeaters on
  the bank outputs ``err_type``, ``err_set``, ``err_ue_count``,
  ``err_tag_count`` and ``req_ready`` (``bank_ready``) of banks 1, 5 and
  others: the error-event lines and ``req_ready``, which climb the spine
  with no register stage. B16's repair round put its output delay cell
  between the port's output buffer and the port, so an HB1xp67 came to
  drive the top's long wire; the top's repair had sized its repeaters on
  the routed-stage views, where the port was driven by the buffer. The
  delay cell now goes ahead of the output buffer, which keeps driving the
  port.
- **Abstract.** The bank's abstract obstructed M4 within the pins' depth
  with the bank's own wires there. The ECO rounds moved some of them, so
  the final LEF differed from the routed stage's one that T21 was built
  on. Within the pins' depth M4 is now obstructed everywhere but at each
  pin and one M4 spacing round it; the early and the final LEF of the same
  layout are then byte for byte the same (checked on B16's two stages).

The run's figures written to ``runs/signoff.csv`` were taken back out:
T21 is not signed off, and the top's row stays T19's.

4. Flat run F11 (T21 with B16)
==============================

``make -j3 signoff`` ran the flat sessions beside the top's sign-off;
``make flat-report`` followed by hand, since the failing top sign-off
stopped make before it. Each session in its own process, every bank copy
with B16's netlist and SPEF.

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +3.1       +13.6
func   FF      +221.1     +1.1
shift  SS      +6,200.6   +13.6
shift  FF      +6,642.0   +1.1
=====  ======  =========  ========

No setup or hold violation in any mode or corner. Clock skew across both
levels 89.5 ps at SS and 72.4 ps at FF (26,992 pins; limit 100); SLVT
1.46% of 235,907 cells; IR 0.62% + 0.99% = 1.61%; 156 chains, none across
a partition; latency 12 cycles, interval 2.0; every bank port group passes
in every placement on the revised budgets (``doc/port_budgets.rst``,
regenerated from F11 with ``make flat-budget-table``).

``build/flat/report.rst`` reads 4 failures, none of them a timing miss:
each of the four sessions fails the flat script's own consistency check.
In each, one to three bank output ports (``err_valid`` of bank 7,
``err_ue_count[1]`` of bank 6, ``err_tag_count[3]`` of bank 7) have a
slack in the port table that differs by 7.0 to 9.7 ps from the worst path
through the port, all with 99 ps of slack or more. These are ports driven
by B16's output delay cells (section 3); the port table and the path read
the slew of that weak driver differently. This was not investigated
further, since the bank's fix removes the driver. The report also names
the top's sign-off verdict (FAIL) as the source of its IR figure.
