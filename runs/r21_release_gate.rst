==========================================================
r21: the release target fails on a revision not signed off
==========================================================

Up to release 1.3, ``make signoff-command`` took the base out of the release
bars, so ``make signoff SIGNOFF_FLAGS=--release`` ended with exit 0 while the
base was SIGNOFF OPEN. Since commit 5c825ce every revision gets the same
flags, and a revision that is not SIGNOFF PASS makes the target fail.
``SIGNOFF_REVISIONS`` picks the revisions to run, all four by default.

To see the gate fail once, we ran it on the netlist-freeze database, which
the base revision was up to release 1.3 and which misses setup at SS under
the SRAM corner model. Its copy in ``build/base/round0`` (DEF fd78b6e1, with
a bump list written by ``checks/bumps.py`` as ``make`` writes it for the
other folders) was judged by the base revision's configuration with the
release bars, from the working tree of commit 5c825ce:

.. code-block:: text

   make signoff-command SIGNOFF_REVISIONS=kerria_icu SIGNOFF_JOBS=3 \
     SIGNOFF_FLAGS="--release -D layout=build/base/round0 --out build/signoff/gate_netlist_freeze"

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself
   FAIL  slack        47 of 48 items passed, 1214 s
           fail setup/func/SS: -0.013871 ns (at least 0), g_lane[2].u_window.u_sram.u_macro/rd_out[50] to
           g_lane[2].u_window.bounds[9]$_DFF_P_/D; 7 of 21150 endpoints miss, by 0.06882 ns in all
   ERROR goals        3 of 4 items passed, 0 s
           error touched_pct: this run measured no figure cells_added; ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kerria_icu (not signed off): 28 passed; failed: frozen, slack, goals; not applicable: antenna, levels, faults
   signoff-command: kerria_icu is not signed off
   make: *** [mk/signoff.mk:30: signoff-command] Error 1

The target ended with exit 2 after 51 minutes on 3 jobs. The setup miss at SS
is the one of runs r14 and r18, to the digit. The frozen and goals items
fail as well, since the base configuration holds the stepping to the
netlist-freeze database, which here is judged against itself, and the
touched share then has no figures. A first try with ``--only slack`` was
refused by the sign-off command (a release runs every check). A whole run on
``build/layout`` itself was stopped after its frozen error, and this run on a
copy with the same content gave the same error.
