=================================
Release 1.3 metal-only ECO
=================================

Release 1.3 added the ``CONTROL`` register and the Malformed drop to the routed top of
release 1.2 as a metal-only change on the spare cells. That change is now part of the RTL,
and the current layout does not need these files. They are kept as the record of that ECO and
are not part of the build or of CI.

They run at commit ed26b9e (the design of 5eeba51), where ``make signoff`` builds release
1.2's databases and then applies the ECO. At that commit ``eco.mk`` and ``eco_cases.mk`` sit
in ``flow/``, ``eco_changes.py`` in ``scripts/`` and ``pepino_qpv_eco.toml`` in ``signoff/``.
The test inputs of the ECO checks are in ``tests/cases`` (``eco_changes_bad.def``,
``spare_cells_eco_*.def`` and ``spare_cells_eco_nets.txt``, written by
``gen_spare_cells.py``).

==========================  =============================================================
File                        Contents
==========================  =============================================================
``rtl.patch``               The RTL change against release 1.2
``model.patch``             The reference model's change against release 1.2
``drop_malformed.tcl``      The ECO on the routed top: spare cells, nets and reroute
``design.json``             The design description of the ECO'd top
``pepino_qpv_eco.toml``     The sign-off configuration of the ECO'd top
``eco.mk``                  The make rules that apply the ECO and sign it off
``eco_cases.mk``            The make rules of the ECO checks' bad inputs
``eco_changes.py``          The report of changed masks, nets and cells
``picture.tcl``             The picture of the ECO'd top
==========================  =============================================================
