Runs
====

One row per run that decided something. Slack is setup at SS after the stage named, with the
constraints' derates and 20 ps of uncertainty; hold is at FF. Commits are those whose files the
run built. A record of each run stands beside this table.

======================= ======= ============ ========= ========= ========= ======== ======= ============ ============================
run                     commit  stage        WNS (ps)  TNS (ps)  hold (ps) overflow DRC     cell area    record
======================= ======= ============ ========= ========= ========= ======== ======= ============ ============================
sizing, LERP_LANES 1-4  74a4951 synthesis    n/a       n/a       n/a       n/a      n/a     see record   ``sizing.rst``
hau_bank, first         74a4951 placement    -53.2     -1,834    not run   not run  not run 18,393 um2   ``placement.rst``
hau_finish, first       74a4951 placement    +33.7     0         not run   not run  not run see record   ``placement.rst``
hau_top, first          74a4951 placement    +17.6     0         not run   not run  not run see record   ``placement.rst``
======================= ======= ============ ========= ========= ========= ======== ======= ============ ============================
