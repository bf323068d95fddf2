=====================================================
Run 39: the fault patches in the sign-off command
=====================================================

The sign-off command's faults check plants each fault that a configuration
lists as ``[[fault]]`` in a copy of the project and requires it to turn a
passing item into a failing one. Until run 38 neither configuration listed
one, so the check reported not applicable, and the project's own script
(``checks/faults.sh``, runs 37 and 38) did that work outside the command.
Commit 9c53784 withdrew the script and listed the 35 patches of the fault
table as 38 entries of the top's configuration: a bench run that must
fail, or ``checks/internal.sh`` with the internal check that must fail,
one entry for each run or check that the table names.

1 First runs
============

``signoff run signoff/linnet_dec.toml --only faults`` first ran with its
own output folder in a clone of 9c53784, with run 38's build folder
linked. It failed, and its output folder was used again by the next run,
so its log was not kept. Commit fdf8f84 then wrote the bench entries in
the command's form ``bench:run/test=NAME`` (they had been written as
``bench:test=NAME``) and gave ``internal_scan_en_at_speed.patch`` the
words "deliberate test bug" in its first lines, which the command asks of
every fault patch.

With both fixes made in that clone, the check passed 38 of 38 entries in
494 s. The same command in a clean clone of fdf8f84, again on run 38's
build, passed as well:

.. code-block:: text

   PASS  faults       38 of 38 items passed, 366 s
         note: the project is over 3 GB, so its copies lack 275 built files of over 1 MB; a fault's needs = [paths] adds some

2 In CI and in make
===================

The first CI run of commit ffe977c failed the faults check on its
internal-check entries, whose ``checks/internal.sh`` exited without naming
its check. The log of that CI run was not kept. ``make`` exports
``CHECK_DIR`` as an absolute path, so every copy built its testbench in
the same folder at once. Each entry's command now sets
``CHECK_DIR=build/checks``, inside its copy. The table port proof's bad
input, which a make target had run in CI, became a 39th entry (the proof
must report ``sby FAIL`` on ``internal_readback_pick_late.patch``), and
the target was removed.

In a clone of fdf8f84 whose configuration held the entries that commit
63bbcb4 then committed, on run 38's build, the check passed every entry
(an earlier run of 39 entries, whose output folder was not kept, had
passed 39 of 39 in 443 s):

.. code-block:: text

   PASS  faults       39 of 39 items passed, 366 s

The command ran the clean copy's bench (16 of 16), its internal checks (12
runs) and the table port proof first, and every item passed there. Each
of the seven top survivors' faults, in its module-wide form, made
``checks/internal.sh`` print the check that the table names:

============ ======================================= ==========================
Survivor     Patch                                   Check failed
============ ======================================= ==========================
4            ``internal_centre_reset_lost``          reset_value
19           ``internal_read_data_reset_lost``       reset_value
21           ``internal_gate_test_pin_high``         clock_gate_closed
22           ``internal_read_during_write``          read_during_write
23           ``internal_gate_always_open``           clock_gate_closed
28           ``internal_product_sum_reset_lost``     reset_value
29           ``internal_history_reset_lost``         reset_value
============ ======================================= ==========================

The local CI run of commit 63bbcb4 passed the check at the top on CI's own
build, 39 of 39 in 142 s. CI runs the faults check at the top with the
function checks.

3 What was not run
==================

The faults check reads the RTL, the testbench and the internal checks of
a copy. No layout fault was planted, and the partition's configuration
lists no fault. The floorplan check's bad inputs are not fault entries.
The partition's run as a make target in CI, and the top's only after a
full build. The RTL patches change their modules, so each internal fault
acts on every instance of its module. ``internal_scan_en_at_speed.patch``
changes the testbench.
