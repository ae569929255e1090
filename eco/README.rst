=============
Earlier ECOs
=============

The two ECOs of the guard's earlier releases are kept here as they ran. Main's
layout is a full-layer run that carries both changes in ``rtl/``, so it needs
neither, and neither the build nor CI reads this folder. Each ECO runs at its
own commit, whose Makefile has its targets and whose tree has these files in
their places.

=========  ==========================================  =============  =====================================
Folder     ECO                                         Runs at        Record
=========  ==========================================  =============  =====================================
``eco1``   ECO 1 of release 1.3: the sweep counters    ``bab9870``    *ECO 1: sweep counters and the ring
           and the ring hang fix, on release 1.1's                    reset* (``runs/eco1.rst``)
           routed database
``eco2``   ECO 2 of release 2.1: the core's view of    ``ec4293c``    *ECO 2: the ring reset order*
           ``ring_rst_n``, on release 2.0's final                     (``runs/eco2.rst``)
           database, metal layers only
=========  ==========================================  =============  =====================================

In each folder the patches stood in ``eco/``, ``flow/`` and ``scripts/`` kept
their names, and the sign-off configurations stood in ``signoff/``. ECO 2's
layout hooks are ``tools/eco_hooks.tcl``. The scripts that both ECOs share with
main, unchanged, stand only in main's ``scripts/`` (``eco_cones.py``,
``eco_read_fault.py``, and ECO 2's ``eco_picture.py``), and ECO 2 used ECO 1's
``scripts/eco_design.py``. To run an ECO, you clone the
repository, check out its commit and run ``make signoff
SIGNOFF_FLAGS=--release`` there, which builds the base layout, the ECO on its
database and both sign-offs.
