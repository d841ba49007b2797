Correlating the flow's timer with sign-off
==========================================

The final database of commit 2b476a3 was rebuilt (run flow-base, the same
figures as flow-b3) and timed by sign-off's slack check alone (run
signoff-base-slack, ``signoff run --only slack``). Sign-off read +78.3 ps of
setup slack at SS and +7.1 ps of hold slack at FF. The flow's own final report
read -5.9 ps and +2.2 ps on the same database.

``make compare_timers`` takes the 20 worst setup ends at SS and the 20 worst
hold ends at FF from sign-off's timing facts and times the same ends with the
flow's timer on the final database. The three readings below differ in one
term each. The tables of ends are in runs/timer_correlation/ (written by
flow/compare_timers.tcl).

.. list-table:: Flow minus sign-off over the 20 worst ends (ps)
   :header-rows: 1

   * - Flow reading
     - Setup SS, mean
     - Setup SS, largest
     - Hold FF, mean
     - Hold FF, largest
   * - router's default sign-off aim, own extraction (before)
     - -79.6
     - 84.0
     - -5.0
     - 6.3
   * - aim off, own extraction (after)
     - -4.2
     - 5.8
     - +0.1
     - 0.3
   * - aim off, sign-off's parasitics
     - -0.05
     - 0.25
     - 0.00
     - 0.01

Cause
-----

The constraints hook turned on the router's sign-off aim with its defaults.
Because the SRAM's Liberty measures slews between other thresholds than the
cells', the aim takes late data 4 % slower, and it models crosstalk: wires
that switch nearby delay late edges and hasten early ones. Sign-off times by
the library tables with the constraints' 5 % derates and no crosstalk. On the
worst setup end (stage 1, tap 2, ``product_q[18]``) the data arrived at
1,003.5 ps under the aim and at 928.0 ps without it. The required time
(1,003.1 ps), the capture clock (320.5 ps) and the common-path pessimism
removed (42.5 ps) were the same in both readings, so the whole difference lay
in the cell and wire delays of the data path. On the hold ends the aim made
early data 4 to 6 ps faster. At the tree stage the same model read SRAM
write-data paths about 30 ps shorter than sign-off does, and the hold repair
padded them with buffers that the routed database did not need (a worst hold
slack of +44.6 ps into stage 0's second line-buffer SRAM).

The hook now turns the aim off. Clock latencies, common-path pessimism and
derates already agreed. The rest of the setup difference, 4.2 ps on average,
is the extraction: with sign-off's SPEF read into the flow's timer, both agree
within 0.25 ps. The two extractors use the same rules file and the same via
resistances, so the remainder lies in how they build the wire model. It was
left, because it is under the 10 ps aim and on the safe side.

ASAP7 has a single set of extraction rules, and sign-off's SS and FF
parasitics are the same file. The flow reads its one file once for each
corner all the same, so that a kit with corner rules would not be read wrong.

Effect on the flow
------------------

.. list-table:: Final database before and after the aim was turned off
   :header-rows: 1

   * - Run
     - Setup SS (flow)
     - Hold FF (flow)
     - Cells
     - SLVT
     - Hold buffers
   * - flow-base (aim on)
     - -5.9 ps
     - +2.2 ps
     - 92,483
     - 21.4 %
     - 12,551
   * - flow-c1 (aim off, otherwise unchanged)
     - +14.0 ps
     - +8.3 ps
     - 78,454
     - 3.3 %
     - 2,472

Run flow-c1 was built with 6 threads from commit 4ee0910 and is not the
signed-off database.

Signed-off database
-------------------

The same comparison on the final database of flow-r1 against its sign-off
run signoff-r1 (tables flow-r1_*.tsv):

.. list-table:: Flow minus sign-off over the 20 worst ends of signoff-r1 (ps)
   :header-rows: 1

   * - Flow reading
     - Setup SS, mean
     - Setup SS, largest
     - Hold FF, mean
     - Hold FF, largest
   * - aim off, own extraction
     - -5.3
     - 12.5
     - +0.4
     - 0.7
   * - aim off, sign-off's parasitics
     - -0.3
     - 1.0
     - 0.01
     - 0.04

The worst slack reads +15.0 ps in the flow and +22.4 ps in sign-off at SS
setup, and +6.8 ps and +6.3 ps at FF hold, so the flow's routed slack lies
within 10 ps of sign-off's at both. One end differs by more than 10 ps: stage
1's ``gen_tap[1].partial_q[7]`` reads +15.1 ps in the flow and +27.6 ps in
sign-off. With sign-off's parasitics it agrees within 1 ps, so the whole
difference there is the extraction of its wires, on the safe side.
