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
hau_bank, first tree    96dc290 clock tree   -141.1    -9,441    -5.4      n/a      n/a     19,628 um2   ``routing.rst``
hau_bank, routed        8be6687 final        -90.2     -982      +8.7      0        0       19,291 um2   ``routing.rst``
hau_finish, routed      8be6687 final        -110.0    -111      +8.7      0        0       17,699 um2   ``routing.rst``
hau_top, first route    8be6687 route        -146.4    -40,525   +8.2      0        559     see record   ``routing.rst``
hau_top, trunk and halo 8be6687 final        -92.5     -97       +9.2      0        40 (M8) see record   ``routing.rst``
hau_bank, sign-off 1    8be6687 sign-off     -85.5     see rec.  met       0        0       19,291 um2   ``routing.rst``
hau_bank, SLVT tree     58b04d0 final        -76.1     -971      +8.4      0        0       19,287 um2   ``routing.rst``
hau_finish, sign-off 1  3a0f449 sign-off     -69.8     -70       met       0        0       19,359 um2   ``routing.rst``
hau_top, SLVT trunk     58b04d0 final        -88.1     -89       +8.9      0        0       see record   ``routing.rst``
hau_top, sign-off 1     58b04d0 sign-off     -85.2     -85       met       0        not run see record   ``routing.rst``
hau_bank, CI            9b44741 placement    +33.8     0         not run   not run  not run 18,818 um2   ``placement.rst``
hau_bank, CI            9b44741 final        +1.4      0         +8.3      not read 0       see record   ``placement.rst``
hau_finish, CI          9b44741 placement    -17.9     -681      not run   not run  not run 17,529 um2   ``placement.rst``
hau_finish, CI          9b44741 final        -12.1     -1,240    +8.1      not read 0       see record   ``placement.rst``
hau_top, CI             9b44741 placement    +38.6     0         not run   not run  not run see record   ``placement.rst``
hau_bank, whole run     77b0ddd sign-off     -0.7      -0.8      +0.7      0        0       9,808 um2    ``signoff.rst``
hau_finish, whole run   77b0ddd sign-off     met       0         met       0        not run 16,265 um2   ``signoff.rst``
hau_top, CI trial       77b0ddd sign-off     -3.0      -4.1      +1.9      0        not run 3,398 um2    ``signoff.rst``
hau_bank, whole run     85d348e sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``signoff.rst``
hau_finish, whole run   85d348e sign-off     +11.5     0         +2.6      0        0       16,277 um2   ``signoff.rst``
hau_top, whole run      85d348e sign-off     not read  not read  not read  0        not run see record   ``signoff.rst``
hau_top, whole run      236257f sign-off     +5.3      0         +3.9      0        0       3,380 um2    ``signoff.rst``
hau_bank, whole run     a4b6666 sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``closure.rst``
hau_finish, whole run   a4b6666 sign-off     +13.3     0         +0.1      0        0       16,097 um2   ``closure.rst``
hau_top, whole run      a4b6666 sign-off     +2.8      0         +2.8      0        0       3,347 um2    ``closure.rst``
hau_bank, release 1.1   3fac466 sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``release.rst``
hau_finish, release 1.1 3fac466 sign-off     +12.7     0         +2.9      0        0       16,068 um2   ``closure_1_1.rst``
hau_top, release 1.1    3fac466 sign-off     +1.9      0         +5.0      0        0       3,337 um2    ``closure_1_1.rst``
hau_finish, new RTL     10f36ae final        +10.6     0         +4.9      0        not run see record   ``closure_1_2.rst``
hau_finish, gate copies fb53aee final        +4.1      0         +5.1      0        not run see record   ``closure_1_2.rst``
hau_bank, 1.2 first cut 77880fa sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``release.rst``
hau_finish, 1.2 first   77880fa sign-off     +8.4      0         +2.1      0        0       15,839 um2   ``closure_1_2.rst``
hau_top, 1.2 first cut  77880fa sign-off     +6.2      0         +5.1      0        0       3,295 um2    ``release.rst``
hau_top, per-pin budget b25e2b9 final        +8.6      0         +7.0      4        0       see record   ``closure_1_2.rst``
hau_bank, release 1.2   b25e2b9 sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``release.rst``
hau_finish, release 1.2 b25e2b9 sign-off     +8.7      0         +2.5      0        0       15,904 um2   ``closure_1_2.rst``
hau_top, release 1.2    b25e2b9 sign-off     +9.3      0         +6.3      0        0       3,237 um2    ``release.rst``
hau_bank, 1.2 bars      b25e2b9 sign-off     +2.0      0         +0.7      0        0       9,808 um2    ``release.rst``
hau_finish, 1.2 bars    b25e2b9 sign-off     +8.7      0         +2.5      0        0       15,904 um2   ``release.rst``
hau_bank, ECO heaped    draft   patch        not read  not read  not read  13,685   43,826  see record   ``eco_1_3.rst``
hau_bank, ECO patch     f348398 patch        -126.6    -25,783   +4.9      67       0       see record   ``eco_1_3.rst``
hau_bank, ECO timing    f348398 final        +5.0      0         +4.8      0        0       see record   ``eco_1_3.rst``
hau_bank-eco, 1.3       c022869 sign-off     +1.4      0         +0.7      0        0       9,876 um2    ``eco_1_3.rst``
hau_finish, 1.3         c022869 sign-off     +8.7      0         +2.5      0        0       15,904 um2   ``eco_1_3.rst``
hau_bank-eco, rel. 1.3  0c989a3 sign-off     +1.4      0         +0.7      0        0       9,876 um2    ``eco_1_3.rst``
hau_finish, rel. 1.3    0c989a3 sign-off     +8.7      0         +2.5      0        0       15,904 um2   ``eco_1_3.rst``
hau_top-eco, rel. 1.3   0c989a3 sign-off     +9.3      0         +6.3      0        0       3,237 um2    ``eco_1_3.rst``
hau_bank-eco, 1.3 bars  0c989a3 sign-off     +1.4      0         +0.7      0        0       9,876 um2    ``eco_1_3.rst``
======================= ======= ============ ========= ========= ========= ======== ======= ============ ============================
