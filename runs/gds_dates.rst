GDS written without dates
=========================

The GDS of the block is written by KLayout in ``flow/gds_merge.py``, at the end of the finish stage. GDS keeps a
modification and an access time in the library header (BGNLIB) and in every structure header (BGNSTR), and KLayout
fills them with the time of writing. The release GDS of run signoff_rel3 therefore had a SHA-256 that no second
build could give, even from the same DEF. Its 173 headers all carried the write time:

.. code-block:: text

   $ scripts/check_gds_dates.py build/pnr/final.gds
     BGNLIB at byte 6: modified 2026-12-20 22:41:36
     BGNSTR at byte 62: modified 2026-12-20 22:41:36
     ...
   check_gds_dates: FAIL (173 of 173 headers dated in build/pnr/final.gds)

The merge now writes with KLayout's ``gds2_write_timestamps`` option off, which puts zeros in every date field.
``make check-gds-dates`` (``scripts/check_gds_dates.py``) walks the records of ``final.gds`` and fails on any date
that is not zero, and on a file that it cannot read to its ENDLIB record. It is one of the own checks of
``make signoff``. The release GDS above is the bad input on which it was seen to fail.

Two builds
----------

We built the GDS from the final DEF of run signoff_rel3 (a copy of ``build/pnr/final.def``) twice,
into two folders, starting 95 s apart, with the merge command that ``flow/finish.tcl`` runs. A third build came from
``make final``, which redid the finish stage because ``flow/gds_merge.py`` is one of its inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - GDS
     - Written
     - SHA-256
   * - release, run signoff_rel3
     - 22:41:36
     - ``bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3``
   * - merge alone, first folder
     - 01:05:45 to 01:06:10
     - ``9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7``
   * - merge alone, second folder
     - 01:07:20 to 01:07:54
     - ``9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7``
   * - ``make final``
     - 01:11:30
     - ``9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7``

``check_gds_dates: PASS (library and 172 structures, every date zero)`` on each of the three. The release GDS with
its 173 date fields set to zero by a short script has the same SHA-256, ``9e632067...``, so the new file differs
from the release one in the dates alone and the layout is unchanged.

The finish stage
----------------

``make final THREADS=8`` redid the finish stage alone (the upstream content stamps hold ``THREADS=8``), on one core
under ``taskset`` to keep within two threads. The products other than the GDS are byte for byte those of run
signoff_rel3:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - signoff_rel3 (SHA-256, first 16 digits)
     - after ``make final``
   * - ``final.odb``
     - ``0b8c9db0c114095c``
     - ``0b8c9db0c114095c``
   * - ``final.def``
     - ``b26a2f1737ed7c5b``
     - ``b26a2f1737ed7c5b``
   * - ``final.v``
     - ``daa34c7ccf80342a``
     - ``daa34c7ccf80342a``
   * - ``final.spef``
     - ``a171b8e680b15fb9``
     - ``a171b8e680b15fb9``
   * - ``final.gds``
     - ``bba17d23b233fc7d``
     - ``9e63206798e6752a``

Not checked
-----------

- Sign-off was not run on the new GDS. Its drc, lvs and routing checks read the GDS, whose shapes, names and records
  are those of the release file but for the dates.
- Only KLayout 0.30.8, which the finish stage runs, was tried. Another version may write other bytes for the same
  layout, and then another hash.
