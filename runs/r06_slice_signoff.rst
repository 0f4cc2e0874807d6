r06: partition sign-off with the committed bench
=================================================

The partition's layout of r04 (commit bec9714) was signed off again in one
whole run (``signoff run signoff/htf_slice.toml --record``, signoff 1.6d)
with the testbench of commit e47ebdb, whose reset grace is five edges as the
specification allows. Nothing in the layout changed.

Every check passed or had nothing to judge, except two rows of the pending
list that this run cleared: gatesim, which now passes from zeros, ones and
random start states in every bench run, and record, which needed a first
``runs/signoff.csv``. Both rows were then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +18.5 / +304.5 / +462.4
   * - hold slack, func, SS / TT / FF (ps)
     - +42.7 / +31.2 / +19.9
   * - clock latency at SS, skew, port skew (ps)
     - 317, 88.7, 46.0
   * - clock slew at the register pins, TT (ps)
     - 21.5
   * - power at the workload (mW)
     - 76.1, of which the memories 68.9 (estimate: typical-only views)
   * - static IR drop
     - 0.50% (3.5 mV), against the partition's 1% share
   * - DRC
     - 0 violations beyond the stock markers
   * - coverage, lines / branches
     - 100% / 100%
   * - mutants, all / control
     - 90% (27 of 30) / 70% (14 of 20)
   * - synthesized cells, placed cells
     - 25,803, 33,522

The run took 87 minutes on 4 cores beside the top's flow; gatesim, mutants
and DRC were the longest checks. A second whole run with the two rows
removed (``signoff run signoff/htf_slice.toml -j 3``) ended with::

    SIGNOFF PASS htf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
