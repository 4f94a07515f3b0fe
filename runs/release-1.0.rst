Release 1.0
===========

The release layout is that of commit 4c62ba6. The release bars were applied
to it with ``signoff run signoff/sas_former.toml --release -j 8`` (12 minutes),
on a build whose final DEF and GDS are identical to those of the fresh clone
of 4c62ba6::

    PASS  rebuilt      4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed
    PASS  record      19 of 19 items passed
    SIGNOFF PASS sas_former: 31 passed; not applicable: frozen, levels, faults

Nothing is open: ``signoff/`` holds no pending item, and every check that
applies passed. The figures equal those of ``runs/signoff.csv``.

The release commit then went through the checks a new user would run, on
commit 2920ef5, which holds the release's README, note and records. Each ran
in a fresh clone without the locked files beside it, as ``env -i
HOME=<empty folder> PATH=... LANG=C.UTF-8``:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make ci`` (the README's test command)
     - 5 passed, 0 failed, exit 0, in 3 min 40 s; ``lock`` not applicable
       (no locked files to compare with), design, bench,
       coverage and mutants passed, then placement, the early run,
       equivalence and the floorplan check
   * - ``.ci/run``
     - the same, after its package installation: 5 passed, 0 failed, exit 0,
       in 3 min 41 s
   * - ``make final THREADS=8``
     - exit 0; ``final.def`` and ``final.gds`` have the same MD5 sums
       (09e389e6..., f998b7ee...) as those of the fresh clone of 4c62ba6
