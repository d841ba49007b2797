DRC coverage of the release database
====================================

The sign-off command runs the kit's DRC deck on a sample of 141 of the die's
703 windows, and ``--seed`` draws another sample. On the final GDS of run
flow-r1 the deck ran three times: in the sign-off run signoff-r1 (the
command's own draw) and in two runs of ``signoff run --only drc`` with
``--seed 2`` and ``--seed 3``, each with its own ``--out``
(build/signoff/drc_seed2 and build/signoff/drc_seed3).
``scripts/drc_windows.py`` counts the windows that the runs cover together.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - signoff-r1
     - 141
     - pass, 258 rules, GDS equal to the database
     - 104,497 in 19 rules
   * - drc-seed2
     - 141
     - pass, 258 rules, GDS equal to the database
     - 108,166 in 18 rules
   * - drc-seed3
     - 141
     - pass, 258 rules, GDS equal to the database
     - 104,874 in 18 rules

.. code-block:: text

   drc_windows: /var/cache/stencil_release/signoff/stencil_array: 141 clips, 141 distinct windows
   drc_windows: /var/cache/stencil_release/signoff/drc_seed2: 141 clips, 141 distinct windows
   drc_windows: /var/cache/stencil_release/signoff/drc_seed3: 141 clips, 141 distinct windows
   drc_windows: 251 distinct windows over 3 runs

Together the three draws covered 251 of the 703 windows (36%), and none of
them found a judged violation. The draws overlap more than independent
samples would (about 343 windows expected), so the command's sampler favours
some windows. The other 452 windows were not checked by the deck. The
script tells windows apart by the box around their vias, because a clip
keeps whole wires that cross its edge. One window of the third draw, at the
notch's lower edge, held a few cells and no via, and was told apart by the
box around all its shapes. Run on a folder without clips, the script stops
with an error.
