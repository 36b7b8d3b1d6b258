.. ============================================================================
.. r11_ihp_extraction.rst
.. IHP level: flow extraction against sign-off extraction
.. ============================================================================

==============================================
r11 IHP extraction correlation
==============================================

1 Run
=====

On the routed IHP database of r09 (variant ``base``, before the ECO), the
flow's final report read +0.08 ns of setup slack at the slow corner, and
the sign-off extraction of the same layout -0.204 ns (r09, section 3). This
run compares the two extractions and makes the final report read its
extraction as sign-off does. Nothing in ``build/nlc_sg13g2`` or
``build/signoff*`` was written. The work files are in
``/var/cache/megrez-nlc/xcorr``.

The compared files are the flow's ``6_final.spef`` (written by the final
report) and the sign-off files
``build/signoff-pre/nlc_sg13g2/parasitics/*.spef``. Both were written from
the same layout, ``6_final.odb``.

2 Cause
=======

The two extractions are the same. The sign-off SPEF of each corner only
scales the capacitance unit in its header:

::

   $ diff 6_final.spef signoff-pre/nlc_sg13g2/parasitics/slow_1p08V_125C.spef
   3c3
   < *DATE "05:30:36 Thursday December 24, 2026"
   ---
   > *DATE "05:33:38 Thursday December 24, 2026"
   12c12
   < *C_UNIT 1 PF
   ---
   > *C_UNIT 1.12 PF

The fast file differs in the same two lines (``*C_UNIT 0.88 PF``). The
typical file differs in the date line only.

``*R_UNIT`` is 1 OHM in all of them. The other possible causes show no
difference:

* Rules. The platform's ``RCX_RULES`` (``rcx_patterns.rules``) is a link to
  ``IHP_rcx_patterns.rules``. That file has the same md5 sum (bdc5a2bc...)
  as the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
  which sign-off reads.
* Via resistances. The cut resistances that sign-off sets on the
  technology (Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm) are
  the values already in ``sg13g2_tech.lef``.
* Coupling threshold and result. Both logs give 0.1 fF and the same
  counts: ``Extract 46787 nets, 235183 rsegs, 235183 caps, 309875 ccs``.

The flow reads nominal capacitance at every corner, while sign-off reads
1.12 times that at the slow corner and 0.88 times at the fast corner. The
cause is in the project's settings: ``flow/sg13g2/config.mk`` sets
``CORNERS = slow fast`` but gives the final report no factor for each
corner. The sign-off command's ``report.json`` gives the same factors
(wire capacitance 280.600, 250.536 and 220.471 pF at slow, typical and fast).

3 Worst path and all nets
=========================

Timing was reported with OpenROAD with 2 threads, one corner per session:
the slow Liberty ``sg13g2_stdcell_slow_1p08V_125C.lib``, ``6_final.odb``,
the flow SDC ``6_final.sdc`` and propagated clocks, then one SPEF
(``xcorr/sta/sta_one.tcl``)::

   XC_ODB=.../6_final.odb XC_SDC=.../6_final.sdc XC_SPEF=<spef> XC_OUT=<name> \
     openroad -no_splash -threads 2 -exit sta_one.tcl

=============================== =========== =========== ==================
SPEF                            Setup WNS   Setup TNS   Worst endpoint
=============================== =========== =========== ==================
flow ``6_final.spef``           +0.0807 ns  0           coef_q[19]
sign-off ``slow_1p08V_125C``    -0.2039 ns  -0.7740 ns  g_corr[0] acc_q[3]
=============================== =========== =========== ==================

Sign-off's worst path (``core.error_q[17]`` to
``core.g_corr[0].u_correlator.acc_q[3]``) reads +0.0876 ns with the flow's
SPEF. With the sign-off SPEF, each stage of the data path is 1.6% to 10%
slower. For example, ``_130147_/Y`` drives 0.0700 pF instead of 0.0628 pF,
and its delay is 0.5648 ns instead of 0.5130 ns. The launch clock arrives
at 1.9647 ns instead of 1.9276 ns, and the capture clock at 1.6702 ns
instead of 1.6384 ns.

The nets of that path were found from its driver pins in the database
(``xcorr/cmp/path_nets.tcl``). Total capacitance (ground plus coupling) and
resistance of each net come from each SPEF, with its header units applied
(``xcorr/cmp/spef_nets.py``, ``path_table.py``). The column ``after`` is the
flow's slow-corner SPEF with the fix of section 4::

   net                    C flow    C so  C after  so/fl  so/af    R ohm  so/fl so/af
   core.error_q\[17\]      13.10   14.67    14.67  1.120  1.000    258.9  1.000 1.000
   _059589_                70.34   78.78    78.78  1.120  1.000    650.9  1.000 1.000
   _059593_                55.67   62.35    62.35  1.120  1.000    259.4  1.000 1.000
   net10194                93.66  104.90   104.90  1.120  1.000    608.7  1.000 1.000
   _073156_                91.59  102.58   102.58  1.120  1.000    628.2  1.000 1.000
   net10144                22.19   24.86    24.86  1.120  1.000    464.6  1.000 1.000
   _073424_                60.21   67.43    67.43  1.120  1.000    282.6  1.000 1.000
   (10 shorter nets, all 1.120 and 1.000; C in fF)

All 46,771 nets in both files give the same ratios (``ratios.py``)::

   total C      ratio B/A: 1.120 x 46771
   ground C     ratio B/A: 1.120 x 46771
   coupling C   ratio B/A: 1.120 x 40208  (6563 zero in both)
   R            ratio B/A: 1.000 x 46771
   sum total C  A 250.5356  B 280.5999  B/A 1.1200

4 Fix
=====

``flow/sg13g2/config.mk`` gives the factor of each corner and a hook
before the final report:

::

   export NLC_CAP_SCALE         = slow 1.12 fast 0.88
   export LAYER_PARASITICS_FILE = $(NLC_ROOT)/flow/scripts/layer_rc_sg13g2.tcl
   export PRE_FINAL_REPORT_TCL  = $(NLC_ROOT)/flow/scripts/spef_corners.tcl

The new ``flow/scripts/spef_corners.tcl`` replaces the timer's
``read_spef`` for the rest of the report. The report reads its SPEF once,
with no options. For that read, the hook writes a copy of the file for
each corner of ``CORNERS`` with ``*C_UNIT`` scaled by the corner's factor
(``6_final.slow.spef``, ``6_final.fast.spef``), and reads each copy with
``-corner``. Any other read is passed to the timer unchanged.
``6_final.spef`` stays the nominal extraction. The ASAP7 level does not
set the variable. Its sign-off SPEF files are unscaled (``*C_UNIT 1 PF``
at SS, TT and FF).

The fix was tested by the final report step on a copy of
``6_1_fill.odb`` and ``6_1_fill.sdc``::

   make -j1 -f /opt/orfs/flow/Makefile DESIGN_CONFIG=/work/main/flow/sg13g2/config.mk \
     WORK_HOME=/var/cache/megrez-nlc/xcorr/work FLOW_HOME=/opt/orfs/flow NUM_CORES=4 \
     NLC_TERMS=4 FLOW_VARIANT=base MATCH_CELL_FOOTPRINT=0 do-6_report

It took 170 s. The log shows::

   source /work/main/flow/scripts/spef_corners.tcl
   spef_corners: capacitance x 1.12 at corner slow, .../6_final.slow.spef
   spef_corners: capacitance x 0.88 at corner fast, .../6_final.fast.spef

The per-corner copies differ from the sign-off files only in the date
line. The report's worst setup path is now sign-off's::

   Endpoint: core.g_corr[0].u_correlator.acc_q[3]$_DFF_P_
   Corner: slow
                                    -0.20   slack (VIOLATED)

5 Result
========

Setup is at the slow corner. Hold is the worst of the report's corners,
which is the fast corner. The ORFS figures are from ``6_report.json``
(``finish__timing__setup__ws``, ``__tns``, ``__hold__ws``).

========================================= ========== ========== ==========
Timing                                    Setup WNS  Setup TNS  Hold WNS
========================================= ========== ========== ==========
Flow final report, before (r09)           +0.0807 ns 0          +0.0321 ns
Flow final report, after                  -0.2039 ns -0.774 ns  +0.0268 ns
Sign-off SPEF, flow SDC (section 3)       -0.2039 ns -0.774 ns  +0.0268 ns
Sign-off command, func SDC (signoff-pre)  -0.2036 ns -0.774 ns  +0.0287 ns
========================================= ========== ========== ==========

Before the fix, the report differed from the sign-off command by 0.284 ns
at the slow corner, 5.0% of the 5.71 ns period. After the fix the
difference is 0.0003 ns. That remainder comes from the SDC: the flow SDC
leaves ``scan_en`` free, and the sign-off ``func`` SDC holds it. With the
same SDC, the two readings are equal. The hold figures of the last row
are at the fast corner with ``scan_en`` held, so they are not compared to
the flow's. Switching power at the slow corner rises from 0.1015 to
0.1046 W, and the IR drop on VDD from 1.05% to 1.07%.

6 Estimates before routing
==========================

The same factors are applied to the wire estimates of placement, the tree
and global routing. ``layer_rc_sg13g2.tcl`` takes the platform's layer and
wire values and sets them again per corner with the capacitance scaled
(``report_layer_rc -corner slow`` gives 1.89e-04 pF/um on Metal2 against
1.69e-04 nominal, and 1.49e-04 at the fast corner). Repair before routing
then sees the capacitance that sign-off reads, where the 0.2 ns
``SETUP_SLACK_MARGIN`` had covered part of the gap. The effect on the
routed layout is measured by the rebuild of the next run, not here.

7 Notes
=======

The hold figure before the fix (+0.0321 ns, both corners in one session)
differs from a fast-corner-only session with the same nominal SPEF
(+0.0308 ns). After the fix the two ways give the same figure. This was
not followed up.

The factors 1.12 and 0.88 are taken from the sign-off files. If sign-off
changes its factors, ``NLC_CAP_SCALE`` must be changed with them.
