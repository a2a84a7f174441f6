Timing models against the sign-off timer
========================================

Run models_signoff compared the six committed timing models (``views/pbuf_MODE_CORNER.lib``, the views of
release 1.0) with flat timing of the release layout by the sign-off timer. That is the open timer that the
machine's sign-off runs for its slack checks, OpenROAD's, here on one thread. It read the final DEF of run
signoff_rel3 and the parasitics that sign-off extracted itself in that run, the same SPEF for all three corners.
The flat runs are those of ``make check-timing-model``, one session for each mode and corner, with ideal input edges
and 10 fF at every output. The new target runs them:

.. code-block:: text

   make check-timing-model-signoff SIGNOFF_OUT=build/signoff/pbuf [PNR_DIR=...] [CHECK_VIEWS=...]

``SIGNOFF_OUT`` names the output folder of a sign-off run, ``PNR_DIR`` the layout it signed off and ``CHECK_VIEWS``
the models, so the same target can be run on a later layout and its own sign-off. The target first checks that
sign-off's export of the layout equals ``PNR_DIR/final.def`` outside the GROUPS section, whose member order the
export changes. Make was given ``THREADS=8`` to keep the layout's content stamps, and ran two flat sessions at a
time on two cores, three to four minutes each.

Results
-------

.. code-block:: text

   build/signoff/pbuf signed off build/pnr/final.def
   ok views/pbuf_func_SS.lib (pbuf): 6174 figures, worst optimistic 13.41 ps (scan_out[6] early fall from clk), worst pessimistic 15.92 ps (scan_out[6] late fall from clk)
   ok views/pbuf_func_TT.lib (pbuf): 6174 figures, worst optimistic 11.61 ps (scan_in[6] setup fall from clk), worst pessimistic 10.21 ps (qm_free_row[112] hold fall from clk)
   ok views/pbuf_func_FF.lib (pbuf): 6174 figures, worst optimistic 10.53 ps (scan_in[6] setup fall from clk), worst pessimistic 9.08 ps (scan_out[12] early fall from clk)
   ok views/pbuf_shift_SS.lib (pbuf): 6206 figures, worst optimistic 13.41 ps (scan_out[6] early fall from clk), worst pessimistic 15.92 ps (scan_out[6] late fall from clk)
   ok views/pbuf_shift_TT.lib (pbuf): 6206 figures, worst optimistic 11.61 ps (scan_in[6] setup fall from clk), worst pessimistic 10.31 ps (scan_in[6] hold fall from clk)
   ok views/pbuf_shift_FF.lib (pbuf): 6206 figures, worst optimistic 10.53 ps (scan_in[6] setup fall from clk), worst pessimistic 9.14 ps (scan_in[6] hold fall from clk)
   check_timing_model: PASS (6 views, 37140 figures within 20 ps)

A model is optimistic where it asks less setup or hold than the timer, or gives a later early arrival or an earlier
late one at an output. The last column leaves out ``scan_in`` and ``scan_out``, and in shift it gives the resets
apart, since ``test_mode`` takes them straight to the registers there.

.. list-table::
   :header-rows: 1
   :widths: 10 9 10 12 12 47

   * - View
     - Figures
     - Over 1 ps
     - Optimistic over 2 ps
     - Pessimistic over 2 ps
     - Worst optimistic at the functional ports
   * - func SS
     - 6,174
     - 4,712
     - 1,387
     - 1,680
     - 7.79 ps, ``ing_valid[0]`` hold, rising
   * - func TT
     - 6,174
     - 3,667
     - 1,235
     - 1,376
     - 6.39 ps, ``ing_valid[0]`` hold, rising
   * - func FF
     - 6,174
     - 3,530
     - 1,317
     - 1,358
     - 5.89 ps, ``ing_ready[3]`` late, falling
   * - shift SS
     - 6,206
     - 4,735
     - 1,398
     - 1,692
     - 7.79 ps (10.35 ps at ``rst_n`` setup, falling)
   * - shift TT
     - 6,206
     - 3,691
     - 1,246
     - 1,385
     - 6.39 ps (9.08 ps at ``rst_n`` setup, falling)
   * - shift FF
     - 6,206
     - 3,550
     - 1,327
     - 1,366
     - 5.89 ps (8.01 ps at ``rst_n`` setup, falling)

In each SS view three figures are optimistic on the hold side by more than the 8 ps hold uncertainty, the early
arcs of ``scan_out[6]`` (12.35 and 13.41 ps) and ``scan_out[9]`` (8.92 ps, rising). In the functional mode the SDC
drops the hold check to ``scan_out``, in shift it does not.

Causes
------

Two differences add up. To separate them, the functional mode was also timed by the sign-off timer on the layout's
own SPEF (``final.spef``), outside the target.

The timers differ on a few paths. On the layout's own SPEF the sign-off timer agreed with the models within 1 ps
at all but 64 of 6,174 figures at SS (56 at TT, 54 at FF), all of them pessimistic. At SS, 57 are at
``qm_free_row`` and ``qm_free_valid``, up to 14.38 ps (``qm_free_row[112]`` hold, falling), and the other 7 are
within 1.44 ps. The worst is 9.93 ps at TT and 7.37 ps at FF. These are the count, inputs and size that closure_c2
reported (57 of 6,174 figures, up to 14.4 ps), so that comparison most likely read the layout's SPEF too, not
sign-off's.

The extractions differ more. Sign-off's SPEF holds 211.9 pF of net capacitance against 222.2 pF in
``final.spef``, 4.6% less, over the same 58,275 nets. The open layout tool's extraction of the final DEF with the
same rules and no via resistance gave the same 211.9 pF, so the gap lies between the two extractors, not in the via
resistances that sign-off adds. On the same timer, sign-off's SPEF moves a figure by up to 14.8 ps either way at
SS, with a median of 0. Clock arrival at the registers hardly moves (``clk`` mean 302.6 ps at SS, against 301.7 ps
from the layout tool's timer on its own SPEF), so the port figures move with their data paths.

The models were not rewritten from sign-off's parasitics. The target's bound of 20 ps holds later layouts to the
agreement of release 1.0 (16 ps) and catches gross errors. The 2 ps agreement of the models with the timing they
were written from stays with ``make check-timing-model``.

Clock gates in shift
--------------------

The first flat runs read the kit's libraries and gave no setup or hold at 9 of the 16 ``scan_in`` ports and no
clock-to-output at 8 ``scan_out`` ports in shift, 34 arcs that the models have. The one traced, ``scan_in[0]``,
ends at a register behind a clock gate, whose output the timer left without a clock. The kit's clock gate has a
condition on its clock arc (``when : "(ENA) + (!ENA * SE)"``), and with ``SE`` held at 1 by ``test_mode`` this
timer then passes no clock through the gate. Sign-off reads its own copies of the kit's sequential libraries
without that condition (under ``liberty/`` in its output folder), and the target reads those too. With them every
arc of the models was timed.

The timer also gives figures at ``scan_en`` and ``test_mode``, which the mode holds constant and the models have
no arcs for. The flat run now leaves out every port that the SDC sets by ``set_case_analysis``. This changes
nothing in ``make check-timing-model``, whose timer gave no figures there. It was run again on the same layout
and gave the same 37,140 figures, within 1.08 ps.

One corner a session
--------------------

``flow/handoff_lib.tcl`` reads the libraries of its one corner (``LIBS_SLOW``, ``LIBS_TYPICAL`` or ``LIBS_FAST``),
and ``flow/handoff.mk`` starts one session for each mode and corner. ``make handoff`` in this run wrote all six
models again, byte for byte those committed, and each log shows 16 libraries read, all of its own corner:

.. code-block:: text

   lib_func_FF.log: 16 libraries read, corners named: _FF_nldm
   lib_func_SS.log: 16 libraries read, corners named: _SS_nldm
   lib_func_TT.log: 16 libraries read, corners named: _TT_nldm
   lib_shift_FF.log: 16 libraries read, corners named: _FF_nldm
   lib_shift_SS.log: 16 libraries read, corners named: _SS_nldm
   lib_shift_TT.log: 16 libraries read, corners named: _TT_nldm

The SRAM's view, the 16th, is typical and the same in all three. The logs of run signoff_rel3 show the same. The
models' clock-to-output follows the corner (``egr_data[0]`` late, rising: 491.9 ps at SS, 357.1 at TT, 281.0 at
FF, within 0.4 ps of flat timing at each).

Bad inputs
----------

Each was run once and failed:

.. code-block:: text

   pbuf_func_SS.lib, the late rising clock-to-output table of egr_data[0] 10% slower:
     egr_data[0] late rise from clk: model 541.12, flat 489.62 ps
     check_timing_model: FAIL (1 of 6 views, tolerance 20 ps)
   pbuf_func_SS.lib, the early rising clock-to-output table of egr_data[0] 10% slower:
     egr_data[0] early rise from clk: model 468.09, flat 423.98 ps
     check_timing_model: FAIL (1 of 6 views, tolerance 20 ps)
   a sign-off folder whose layout export is the routed DEF before the ECO:
     .../other_signoff signed off another layout than build/pnr/final.def
   a sign-off folder that does not exist:
     No rule to make target '.../no_such_folder/parasitics/SS.spef'

Not checked
-----------

- An error below the 20 ps bound, such as 10% on a setup or hold figure of under 200 ps, is not caught by this
  target. ``make check-timing-model`` holds such figures to 2 ps against the layout tool's timer.
- The shift mode was not timed by the sign-off timer on the layout's own SPEF, so the split between timer and
  extraction above is for the functional mode.
- Other slews and loads than the one operating point, the pin capacitances, transition limits and clock-pin arcs
  of the models are not compared with either timer.
- The target is not one of the own checks of ``make signoff``. It adds about 20 minutes on one thread.
