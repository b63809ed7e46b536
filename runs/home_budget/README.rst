Home-agent path tables
======================

Generated files, each by the script named, on sign-off's extraction (func,
slow corner) of the layouts named. The attempt that reads them is
refit-top-14 in ``runs/refit.rst``.

* ``refit_7a7e931_flat_copies.txt`` and ``refit_7a7e931_flat_ports.txt``:
  ``flow/flat_timing.tcl`` with ``HOME_TABLE_FILE`` (the second is its
  ``.ports`` file), on the refit top of 7a7e931 and the refit slice of
  71cbc9d.
* ``refit_71cbc9d_flat_copies.txt`` and ``refit_71cbc9d_flat_ports.txt``:
  the same, on both refit levels of 71cbc9d.
* ``base_71cbc9d_flat_copies.txt`` and ``base_71cbc9d_flat_ports.txt``: the
  same, on both base levels of 71cbc9d.
* ``refit_slice_71cbc9d_alone.txt`` and ``base_slice_71cbc9d_alone.txt``:
  ``flow/slice_home_timing.tcl``, on the refit and the base slice of
  71cbc9d with the slice's own constraints.
* ``mfw_slice_refit_home.sdc``: ``scripts/home_budget.py``
  (``make home-budget-refit``), from ``refit_7a7e931_flat_ports.txt`` and
  ``refit_slice_71cbc9d_alone.txt``.

``make home-budget-tables-refit`` writes such tables again from a build's
whole refit runs, into build/home_budget.
