=============================================
Beats taken a recompute with repeated pairs
=============================================

The specification's section Sustained market-data rate gives the beats that
the engine takes in each recompute when one pair is quoted in every cycle.
This record holds the measurement behind those figures. It is a bench
measurement on the RTL; no layout was run.

How it was run
--------------

``scripts/repeated_pair_rate.py`` (added with this record) makes a copy of
the top's bench with one more test, ``rate``, and of ``rtl/`` with
``MONTHS`` = 12, builds both with Verilator as signoff builds the bench (the
same settings and signoff's own clock-gate and SRAM models from ``make
bench-top``), and runs them. Nothing in the checkout is changed. The
conditions:

- n = 2 and no register reads;
- md_valid high in every cycle, the pairs of a set quoted in turn
  ("turn") or a member of the set drawn at random in each cycle
  ("random");
- every quote passes the range check (no quote was rejected);
- each set runs 3 recomputes to settle, then 30 recomputes are counted;
- every taken beat is still checked against the bench's reference engine,
  and every run ends in BENCH PASS;
- the recompute interval is 40 cycles in every set with ``MONTHS`` = 16
  and 30 with ``MONTHS`` = 12, as the script requires.

Run on 2026-12-26 on the RTL and bench of commit 84a79a0 (release 1.1).
``--models`` named the bench models of run r37's top sign-off, which are
byte for byte the file that ``make bench-top`` writes at that commit:

.. code-block:: text

   python3 scripts/repeated_pair_rate.py --jobs 8 --models MODELS --out OUT

Results
-------

Beats taken in each recompute (the script's table):

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Traffic
     - ``MONTHS`` = 16
     - ``MONTHS`` = 12
   * - One pair, every pair tried
     - 31 to 37: 35 for 56 of the 136 pairs, 31 for (0,0), 37 for (0,14),
       (0,15), (1,14) and (1,15); 35 for (9,14)
     - 23 to 27: 27 for 12 of the 78 pairs, 23 for (0,0) and (1,1)
   * - Two pairs, 50 random sets, in turn
     - 26.00 to 34.00
     - 18.00 to 26.00
   * - Three pairs, 50 random sets, in turn
     - 23.97 to 33.00
     - 15.00 to 24.00
   * - Six pairs, 50 random sets, in turn
     - 24.00 to 30.00
     - 17.93 to 21.00
   * - Two pairs, 50 random sets, random order
     - 29.53 to 33.07
     - 20.83 to 24.87
   * - Three pairs, 50 random sets, random order
     - 27.93 to 33.60
     - 19.80 to 22.63
   * - Six pairs, 50 random sets, random order
     - 26.20 to 29.17
     - 18.43 to 21.00

Every set of one pair gives the same figure in each of its 30 recomputes.
How often a pair is sent in one timeline follows from its window, so the
rate with several pairs depends on which pairs are quoted and in what
order; the specification therefore gives only the range for one pair and
says that each further pair adds its own sends.

The script fails when a step cannot run, a run does not end in BENCH PASS,
a line is not parsed, a set is missing or an interval differs from the
expected one. It was seen to fail once on a bad input: given a copy of
signoff's models in which the 256 x 128 SRAM flips bit 0 of every read,
the top's bench failed its burst comparison and the script stopped with
exit status 1. Its first failing line:

.. code-block:: text

   BENCH FAIL recompute 36 cut 1034 month 1: got bid present -630 qty 159 pred 0, ...
              expected bid present -629 qty 159 pred 0, ...
