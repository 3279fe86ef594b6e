ECO of release 1.3
==================

Release 1.3 is release 1.2 with one functional change, made as an ECO on the routed partition:
partition register index 7 becomes ``PEAK_HELD_CELLS`` (interface document, *Registers*).
Release 1.2's RTL, model and testbench stay in ``rtl/``, ``model/`` and ``tb/`` as they were
signed off, and ``make`` still rebuilds that release's layouts from them.

``peak_held_cells.patch`` holds the change to the RTL, the reference model and the testbench
(``patch -p1``). ``make eco-source`` applies it to a copy in ``build/eco/source``, and the
design that ships is that copy. The layout change is the scripted stage
``flow/qm_partition/peak_eco.tcl``, which starts from release 1.2's routed partition.

``release_1.2.sha256`` holds the SHA-256 of release 1.2's two GDS files, against which
``make release-base`` checks the rebuilt levels. ``top_config.py`` writes the top's sign-off
configuration of release 1.3 (``signoff/beid_qm_eco.toml``) from release 1.2's.

The patch is made from a branch of the repository that carries the change, with
``git diff RELEASE BRANCH -- rtl model tb``, and applies to the current ``rtl/``, ``model/``
and ``tb/`` without fuzz.
