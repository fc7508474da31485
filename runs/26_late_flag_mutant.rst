.. ==========================================================================
.. 26_late_flag_mutant.rst: the surviving control mutant of the late flags
.. ==========================================================================

===================================================
Run 26: Equivalence of the Late Flag Control Mutant
===================================================

1. Purpose
==========

One control mutant of the sign-off's mutants check survives the locked
bench of release 2.0: the reset value of ``late_flag`` in
``pending_buffer.sv`` stuck at 1. The bench is locked, so the run asks
whether any bench could kill the mutant, that is whether it shows at the
block's ports in any cycle after any reset. The RTL is that of the 2.0
freeze (``3cc7d56``), unchanged at ``bb89c8a``.

2. Late Flags
=============

The registers on the path from the flags to the ports are listed below.
Each is in the core clock domain and resets synchronously with the core
reset.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Reset
     - Loaded
   * - ``late_flag[s][a]``, 2 x 256 x 2 flops
     - 0 (mutant 1)
     - at the tail index, in the cycle in which an entry is written and
       the tail advances
   * - ``landing_late[s]``
     - 0
     - every cycle, from the flag at ``request_index[s]``
   * - ``late_q`` of each prefetch entry
     - 0
     - from ``landing_late[s]`` when its clock gate opens: on
       ``landing_valid[s]`` with the entry's write pointer, on the test
       enable, or in reset

``late_q`` leaves the pending buffer as ``head_late``. The replay unit reads
``head_late`` only in ``early_ready`` and ``late_ready``, each ANDed with
``head_valid``. No other logic reads a flag.

3. Proofs
=========

``make prove-late-flag-mutant`` copies ``rtl/`` into
``$(BUILD)/mutants/late_flag``, applies ``tests/cases/late_flag_reset_one.patch``
and proves the synthesized netlist of 2.0, with its synthesis stages as
hints, against the mutated copy. The job is that of the final netlist
proof: both resets held for three cycles, ``scan_en`` held at 0,
``test_mode`` free, and registers not paired one to one, so that each
power-up of the netlist after the reset must act as one power-up of the
reference. The flags' differing reset values therefore do not fail it by
themselves. A proof with registers paired by name would compare the flags
one to one and fail on their reset values, and it was not run.

The target was run three times from the copy of the 2.0 synthesis, with
``BUILD`` in a scratch folder, on a machine shared with other builds. The
runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Copy of the RTL
     - Result
     - Checker time
     - Target time
   * - late flags reset to 1, ``late_flag_reset_one.patch``
     - undecided, target fails
     - 1,642 s, 3 threads
     - 27 min 26 s
   * - prefetch counts reset to 1, ``prefetch_count_reset_one.patch``
     - different at ``dep_retest_data[0]`` in the eighth cycle, target
       fails
     - 807 s, 3 threads
     - 13 min 30 s
   * - one comment changed, a scratch patch
     - equal, target passes
     - about 2 min, 2 threads
     - 2 min 19 s

The proof of the late flag copy ended undecided when its time budget of
1,800 s was used up, after 1,642 s in the search for a relation between
the registers of the two designs, with 52,959 compare points of the
synthesis stages' ladder left open. The checker's listing of the job's
reset shows all 1,024 flag bits set to 1 in the mutated reference, so the
mutation reached the proof. A relation that holds here must say that two
flags differ only at entries that the pointers mark as not yet written,
which is no relation between single registers. A second try, with the
registers that the reset leaves unset chosen freely after it, as the
checker proposed, ran once by hand on a copy of the job at two threads and
ended undecided in the same way after 1,630 s. The checker's own lines are
kept in the tool notes (tools/README.rst, section 10).

The prefetch count copy holds the first entry of each slot as valid after
reset, so the replay unit issues a re-test with no quad held, and the proof
found the difference on the re-test data port, ``dep_retest_data[0]``, in
the eighth cycle.

The comment-only copy is proved equal, as the final netlist is, so the target, the netlist and its
stages prove a functionally unchanged copy in about two minutes.

4. Argument
===========

After a reset, ``tail`` and ``read_next`` are 0 and the flags of a slot are
written in index order, each in the cycle in which the tail passes its
index. A read is started only while ``read_next`` differs from ``tail``, so
every index that ``request_index`` takes from a started read was written in
an earlier cycle. A flag written once keeps equal values in the two designs
until the next reset, which resets both. Only the reset value of
``request_index``, entry 0, can address an unwritten flag, and only while
the slot's tail is still 0. In that time ``request_valid``,
``landing_valid`` and ``prefetch_count`` are 0.

In the functional mode the gates of the prefetch entries are then shut, so
the mutant's 1 reaches ``landing_late`` but no ``late_q``. With the test
enable high every gate is open, and each ``late_q`` can take that 1. The
first entry lands no earlier than three cycles after the cycle that writes
entry 0, and each ``late_q`` has been loaded from a written flag in the
cycle before, so ``head_valid`` is low in every cycle in which
``head_late`` differs. The replay unit ignores ``head_late`` in those
cycles. The mutant therefore
changes no port in any cycle after any reset, in either mode, and no input
sequence kills it. It is an equivalent mutant, not a gap of the locked
bench.

The layout's scan chains could unload the flags' reset values after a
reset, but the RTL has no chain and ties ``scan_out`` low, so no run on the
RTL can see them.

5. Conclusions
==============

- The surviving control mutant is equivalent by the argument of section 4,
  so no change of the bench could kill it, and the control mutant figure
  of 95% (19 of 20) marks no weakness of the locked bench.
- The equivalence checker does not decide the case, so ``make
  prove-late-flag-mutant`` fails on it and stays a listed miss. The target
  fails on an observable mutant at ``dep_retest_data[0]`` and passes on a
  copy that changes a comment only.

Not checked: the proof with paired registers, a budget above 1,800 s,
and ``scan_en`` high with ``test_mode`` low, which the job holds at 0 and
section 4 covers by argument. The argument of section 4 is not a machine
proof.
