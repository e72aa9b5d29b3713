===========================================================
F4: first flat run of the staged RTL, routed on both levels
===========================================================

1. Run
======

F4 times the slice flat from the routed top T14 (``6_final``, commit
5d4f50b) and the routed bank B9 (``6_final``, the netlist of its views),
each with its own extracted SPEF, in all eight placements. It ran
``make flat-timing flat-ports flat-skew flat-physical`` of commit 1dc4105
with 2 threads a session, four sessions side by side (func and shift, SS
and FF), in about 8 minutes. The bank's port budgets were those of the
partition's SDC, unrevised.

2. Figures
==========

The flat timing is given below in ps.

=====  ======  =========  =========  ===========  ========  ========  ==========
Mode   Corner  Setup WNS  Setup TNS  Setup fails  Hold WNS  Hold TNS  Hold fails
=====  ======  =========  =========  ===========  ========  ========  ==========
func   SS      -153.8     -12334.0   238          -149.5    -62797.9  874
func   FF      +126.2     0.0        0            -127.2    -81692.2  1316
shift  SS      +6065.8    0.0        0            -213.8    -78141.7  975
shift  FF      +6560.6    0.0        0            -167.3    -96972.9  1417
=====  ======  =========  =========  ===========  ========  ========  ==========

The physical checks pass: SLVT 1.55% of 234,796 cells, every channel
1.92 um, 128 bank chains of 158 to 159 flops and 28 top chains of 235 to
236, none across a partition. The clock skew across both levels is 216.7
ps at SS and 172.0 ps at FF, against 100 ps.

3. Cause
========

The clock arrivals (``clock_pins.tsv``) show the cause. Each bank's
registers and SRAMs spread over 66 ps at SS, from 798 to 886 ps in the
eight copies, but 4,734 of the top's 6,608 registers arrive between 975
and 1,000 ps, up to 1,014.9 ps. At T14's global route the top registers'
mean was 801.9 ps against the banks' 751.3 ps; after the detailed route
it is about 145 ps behind the banks. The top's register tree was balanced
on the placement estimate only (4_1_cts) and its routed wires are longer,
as the bank's were before B9.

Every large miss follows from that offset:

- setup at SS, -153.8 ps: ``u_stage_base/out_wr_last`` into the beat-1
  write-capture gate's enable in banks 2 and 3 (the gate's clock pin
  stands early inside the bank, as in B9's own sign-off), and the core
  reset's second stage into the error register, a top register launched
  late;
- hold at FF, -127.2 ps: a bank's error outputs into the top's error
  register, and the top's input ports into their first registers, all
  captured by the late top tree;
- the outside delays that the top leaves the bank ports grow by the same
  offset: the request and write inputs arrive 543 to 783 ps after the bank
  registers' mean at SS (budgets 520 and 530 ps) and the earliest outputs
  are required up to 130.9 ps before it (budget 0 ps).

4. Budget revision
==================

The table of outside delays in ``ports.rst`` is the first measurement of
the bank's port budgets on the staged RTL. It is not used to revise them:
it carries the top tree's offset of about 145 ps, which the top's flow must
remove (a balance on the global route's wires, as the bank's flow does),
and budgets revised from it would pass that offset to the bank. The
revision run is therefore the next flat run, once the top's tree is
balanced on routed wires. The first measurement is kept below, as the
latest input arrival at SS and the earliest output requirement at FF, over
all copies and bits.

=================  ===  ==========  =======  ========
Port group         Dir  Budget      Latest   Earliest
=================  ===  ==========  =======  ========
``req_*``          in   520 / 0     597.6    38.1
``rst_n``          in   520 / 0     591.6    39.1
``wr_valid``       in   530 / 0     542.8    28.3
``wr_last``        in   530 / 0     579.3    68.7
``wr_data``        in   530 / 0     782.6    8.3
``wr_poison``      in   530 / 0     558.8    40.3
``cfg_*``          in   530 / 0     625.8    48.0
``rd_data``        out  500 / 0     539.2    -114.2
``rd_*`` others    out  500 / 0     468.0    -84.5
``req_ready``      out  510 / 0     460.5    14.9
``err_*``          out  510 / 0     288.3    -130.9
=================  ===  ==========  =======  ========

5. Not run
==========

The flat bench (``flat-levels``) and the whole ``flat-report`` were not
run; the figures above come from the four timing sessions, the port and
skew parts and the physical part.
