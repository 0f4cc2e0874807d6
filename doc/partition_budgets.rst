Partition I/O budgets
=====================

Every port of ``htf_slice`` is one register from the boundary: ``rst_n``,
``vote_valid`` and ``vote_word`` enter the input register, ``cand_data``
leaves the output register, and the scan ports link the partition's four
chains to each other and to the top. The partition's constraints give each
port a budget for the part of the path outside it. A budget counts from the
mean clock arrival at the partition's registers, so it holds wherever the
top places the copy and however long the partition's own tree is.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay (ps)
     - output delay (ps)
   * - func
     - ``rst_n``, ``vote_valid``, ``vote_word``
     - at most 250, at least -20
     -
   * - func
     - ``scan_in``
     - at most 450, at least -20
     -
   * - func
     - ``cand_data``
     -
     - at most 250, at least -30
   * - func
     - ``scan_out``
     -
     - at most 700, at least 0
   * - shift
     - every input but ``scan_en``
     - at most 5000, at least -20
     -
   * - shift
     - ``scan_en``
     - at most 6000, at least -20
     -
   * - shift
     - ``cand_data``
     -
     - at most 5000, at least -30
   * - shift
     - ``scan_out``
     -
     - at most 5800, at least 0

``scan_en`` reaches the top's port up to 5,000 ps after the edge in shift
mode and then runs through the top's buffer tree to all eight copies, so the
partition takes it 1,000 ps later than its other inputs and keeps 3,972 ps
for its own tree. The functional mode holds it by case analysis. The flow,
which reads the functional constraints, frees it and bounds its paths by a
maximum delay derived from these two budgets at each level, so that repair
builds the enable's trees to them. ``test_mode``
is held by case analysis in both modes and ``slice_id`` is tied at the top,
so neither has a path to budget.

The bus plan first gave the top side of a functional input the second vote
station's clock to output (55 ps at SS) and the spine wire with one buffer
(35 ps), 90 ps in all, and the top side of an output the wire and buffer
(35 ps) and the first candidate station's setup (30 ps), 65 ps; both were
rounded up to 150 ps, with a minimum of 0. The routed top of run r07 did
not keep to those: the flat run measured up to 192 ps on the vote word and
158 ps on the candidate data at SS, and at FF the candidate stations wanted
the data held up to 14 ps past the mean clock arrival, since their clocks
run after the partitions' registers, and the vote word of the west pair
arrived up to 5 ps before it. The scan links run from partition to
partition along the spine (up to 367 ps into ``scan_in`` and 617 ps from
``scan_out``); in functional mode their flops take D, but the links are
timed in both modes. The budgets above cover those figures with margin and
leave the partition ample time for its side: 943 - 28 - 250 = 665 ps for a
data port, and 215 ps from the last flop of a chain to ``scan_out``. An
output minimum of -30 ps means that the partition holds ``cand_data`` 30 ps
past its mean clock arrival, and an input minimum of -20 ps that it takes
data changing 20 ps before it. In shift mode each side of the boundary gets
half the 10 ns period, with the same minimums, except the last chain's
``scan_out``: it runs along the spine to a top scan output whose own budget
takes half the period, and r07 gave that hop up to 5,542 ps, so it gets
5,800 ps.

Check against the flat run
--------------------------

The budgets are checked on the routed layout of both levels, not on the
plan. The flat timing run (``make flat-timing``) writes, for every copy at
each mode and corner, the mean clock arrival at the copy's registers (midway
between early and late arrival, clock gates and memories left out) and the
times at each partition port on the partition's side of the boundary. From
these ``make partition-budgets`` (``scripts/partition_budgets.tcl``) works
out the top-side delay of every port in every copy:

- input, setup at SS: the latest arrival at the partition's first load,
  less the copy's mean clock arrival,
- input, hold at FF: the earliest arrival there, less the mean,
- output, setup at SS: the period plus the mean, less the setup uncertainty
  and the setup required time at the partition's output driver,
- output, hold at FF: the mean plus the hold uncertainty, less the hold
  required time at the driver.

The required times are those of the flat run, with its clock reconvergence
pessimism removal. The wire from the boundary to the partition's first load
or from its driver counts to the top's side, which is about a picosecond
pessimistic. A port fits when its setup delay is at most the maximum budget
and its hold delay at least the minimum. The script reads the budgets from
the partition's own constraints, fails on every copy and port group that
does not fit, and fails when a run's port times, a copy or a budget are
missing. It was seen to fail on a vote word budget tightened to 60 ps
(``make partition-budgets-bad``, from ``tests/cases/budget_tight_vote.sdc``).

Results
-------

The tables below are generated by ``make partition-budgets``, which writes
``doc/partition_budgets_table.rst``; those committed come from run r14. Column pair 0 is the west one, R0
copies are in the north row and MX copies in the south row. A figure is the
worst port of the group in that copy, and the last column gives the least
margin to the budget over all eight copies.

.. include:: partition_budgets_table.rst

Which hops bound the first budgets
---------------------------------

The first budgets (150 ps at most and 0 at least in functional mode, 5,000
and 0 in shift mode) did not hold on the routed top of run r07:

- vote word inputs, setup up to 192 ps at SS; the second vote station's
  hop to the partition binds;
- vote word inputs of the west pair, hold down to -5 ps at FF, and one scan
  input at -3 ps;
- candidate outputs, setup 158 ps in one copy, and hold down to -14 ps at
  FF in six copies: the first candidate station is clocked after the
  partition's registers;
- scan ports in functional mode, up to 367 ps into ``scan_in`` and 617 ps
  from ``scan_out``;
- the last chain's ``scan_out`` in shift mode, up to 5,542 ps.

The partition's side had hundreds of picoseconds to spare on each of these,
so the budgets above were raised to cover them, in the partition's
constraints and its sign-off configuration, and the partition was built
again with them. The table above is from the run after that change.
