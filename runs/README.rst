Runs
====

``runs.csv`` has one row for each run of the flow or of sign-off, trials on uncommitted variants of the flow included.
A run that decided something also has a record here (``rNN_*.rst``) with its reports, diagnosis and figures. A run
with a letter after its number (r16d, r22m) is a trial on a variant of the flow at the commit named in its row.

Rows at a flow stage carry the flow's own figures, read at the last stage that the run reached. Rows of ``make signoff``
and of ``signoff run --release`` carry sign-off's figures for the same layout. A cell is empty where the run recorded no
figure. Slack on paths into or out of the SRAMs rests on their typical-only timing views and is an estimate.

Columns
-------

===================== ============================================================ ====== ===========================================
Column                Meaning                                                      Unit   Source
===================== ============================================================ ====== ===========================================
run                   run name
date                  day of the run
commit                commit that the run was built from
lanes                 AES round lanes built (``LANES``)
stage                 last flow stage reached, ``metal_eco`` for the metal-only
                      ECO's finish (its run named ``-eco`` after the base's), or
                      ``signoff`` for ``make signoff`` and ``release`` for
                      ``signoff run --release``
setup_wns_ps          worst setup slack at SS where it is negative, else 0         ps     ``build/STAGE/timing.txt`` (key
                                                                                          ``setup_wns_ps``); sign-off's
                                                                                          ``setup_slack_ns``
setup_tns_ps          sum of the negative setup slacks at SS                       ps     ``build/STAGE/timing.txt``
                                                                                          (``setup_tns_ps``)
worst_slack_ps        worst setup slack at SS, with its sign                       ps     ``build/STAGE/timing.txt``
                                                                                          (``worst_slack_ps``); sign-off's
                                                                                          ``setup_slack_ns``
hold_wns_ps           worst hold slack at FF where it is negative, else 0          ps     ``build/finish/timing.txt``
                                                                                          (``hold_wns_ps``); sign-off's
                                                                                          ``hold_slack_ns``
hold_worst_slack_ps   worst hold slack at FF, with its sign                        ps     the stage log's hold line (the timer's
                                                                                          worst hold slack at the fast corner);
                                                                                          sign-off's ``hold_slack_ns``
overflow              gcell edges over their physical tracks after global routing  edges  global route summary in the stage log
drc                   violations left by the detailed router                       count  ``build/finish/timing.txt``
                                                                                          (``router_violations``)
hold_cells            cells that hold repair added (instances named ``hold*``)     cells  final DEF
cells                 placed cells, taps and fill aside                            cells  ``scripts/cell_counts`` on the stage's
                                                                                          DEF
area_um2              standard-cell and macro area, taps and fill aside            um2    stage's DEF; sign-off's
                                                                                          ``cell_area_um2`` plus the 4,385 um2 of
                                                                                          macros
note                  what the run changed and what it showed
===================== ============================================================ ====== ===========================================

The two setup columns differ only where the design meets setup: ``setup_wns_ps`` then reads 0.0 and ``worst_slack_ps``
the margin (r24: 0.0 and +16.3 ps). The same holds for hold. The rows of the r22 trials read 0.0 for hold, which is the
flow's ``hold_wns_ps`` when hold is met, and their record gives no signed hold slack, so ``hold_worst_slack_ps`` is empty
there. Note that the flow's logs print the signed worst hold slack on a line labelled ``hold WNS``.
