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
