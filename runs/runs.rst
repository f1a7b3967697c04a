.. ------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ------------------------------------------------------------------

####################
Hokitika-HJE runs
####################

Every run that decided something is listed in the next table, with the
commit that holds its inputs. Slack is at SS in ``func``; hold before the
clock tree is with ideal clocks and means little. Areas are the placed
design area, SRAMs included. Each run has a short record beside this file.

=====  =========  ==================  ================  ==============  ==========  ============  ===========  =====  ============
 Run   Commit     Level               Stage reached     WNS (ps)        TNS (ps)    Hold (ps)     Overflow     DRC    Area (um2)
=====  =========  ==================  ================  ==============  ==========  ============  ===========  =====  ============
 01    fdfe38e    all                 synthesis         --              --          --            --           --     --
 02    716ce18    all (bench)         RTL simulation    --              --          --            --           --     --
 03    701fa3b    ``hje_lane``        detail place      +10.5           0           -9.8 ideal    0 (trial)    --     12,248
 03    701fa3b    ``hje_dispatch``    detail place      +22.2           0           -7.7 ideal    0 (trial)    --     4,765
 04    48ff549    all (bench)         mutants           --              --          --            --           --     --
 05    8b542d9    ``hje_top``         detail place      -160.2          -2,380      -5.1 ideal    --           --     102,350
 06    7cddbcc    ``hje_lane``        detail route      -15.6           -105        +5.5 FF       0            0      12,619
 06    7cddbcc    ``hje_dispatch``    global route      -84.0 (tree)    --          +7.2 FF       9            --     --
 07    7dc56b2    ``hje_top``         detail place      0.0             0           -13.4 ideal   --           --     102,333
 08    446e738    ``hje_lane``        sign-off          +2.7            0           +6.1 FF       0            0      12,630
 08    446e738    ``hje_dispatch``    sign-off          -37.0           -202        +4.0 FF       0            0      5,038
 08    dcd8bf0    ``hje_top``         global route      -379.7          -199,416    -592.7 FF     0            --     103,091
 08    f833a9f    ``hje_top``         partial run       -220.9          --          -107.4 SS     0            31     103,091
 09    5871a5f    ``hje_lane``        sign-off          +2.7            0           +5.3 FF       0            0      12,630
 09    5871a5f    ``hje_dispatch``    sign-off          +16.4           0           +6.3 FF       0            0      5,041
 09    5871a5f    ``hje_top``         detail route      -67.1           -14,886     -155.5 SS     0            0      102,668
 10    70531ea    ``hje_lane``        sign-off          +2.7            0           +5.3 FF       0            0      12,630
 10    70531ea    ``hje_dispatch``    sign-off          +16.4           0           +6.3 FF       0            0      5,041
 10    70531ea    ``hje_top``         sign-off          -58.7           --          -9.5 FF       0            1      102,738
 11    f064ae2    ``hje_lane``        detail route      -16.1           -50         -1.8 FF       0 (trial)    0      --
 11    35b58bd    ``hje_dispatch``    tree (trials)     -52.6           -125        +7.6 FF       --           --     --
 11    fe54587    ``hje_lane``        sign-off          +4.4            0           -6.6 FF       0            0      12,501
 11    fe54587    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 11    fe54587    ``hje_top``         sign-off          -32.0           -36         -33.9 FF      0            2,317  102,035
 12    c5f98f5    ``hje_lane``        sign-off (trial)  +0.3            0           +6.8 FF       0            --     --
 12    183fce1    ``hje_top``         global route      +3.0            0           -8.2 SS       0 (trial)    --     --
 12    197fb52    ``hje_lane``        sign-off          -1.2            -1          +6.8 FF       0            0      12,462
 12    197fb52    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 12    197fb52    ``hje_top``         sign-off          -33.3           -635        -29.5 SS      0            436    102,027
 13    bcf8578    ``hje_top``         sign-off          +9.4            0           -6.6 FF       0            436    102,032
 14    fcc562c    ``hje_lane``        sign-off (trial)  +10.5           0           +5.2 FF       0            --     --
 14    83f9a98    ``hje_top``         sign-off (trial)  -65.1           --          +6.9 FF       0            --     --
 14    83f9a98    ``hje_top``         sign-off (trial)  -34.3           --          +6.0 FF       0            --     --
 14    dc529fb    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 14    dc529fb    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 14    149dd78    ``hje_top``         sign-off          -0.06           -0.06       -75.4 SS      0            436    102,140
 15    35ffe4b    ``hje_top``         detail route      -78.0           -129        +10.1 SS      0 (trial)    --     --
 15    d92979d    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 15    d92979d    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 15    f95a0d1    ``hje_top``         sign-off          +7.1            0           -32.0 FF      0            436    102,077
 16    2717313    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 16    2717313    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 16    2717313    ``hje_top``         sign-off          +9.3            0           -4.1 FF       0            436    102,116
 16    b1d5aa6    ``hje_top``         detail route      -40.5           -54         -73.8 SS      0 (trial)    0      --
 16    4b41d3c    ``hje_top``         ECO (trial)       -27.4           -27         +2.9 FF       0 (trial)    --     --
 17    a75bf77    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 17    a75bf77    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 17    a75bf77    ``hje_top``         sign-off          +0.6            0           -0.4 FF       0            436    102,145
 18    9fde81f    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 18    9fde81f    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 18    9fde81f    ``hje_top``         sign-off          -5.3            -5.3        +0.4 FF       0            436    102,150
 19    9be4d8a    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 19    9be4d8a    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 19    9be4d8a    ``hje_top``         sign-off          +0.6            0           +0.6 FF       0            436    102,151
 20    a34164b    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 20    a34164b    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 20    a34164b    ``hje_top``         sign-off          +0.6            0           +0.6 FF       0            436    102,151
 21    314cffb    ``hje_lane``        views (rebuild)   --              --          --            --           --     12,465
 21    314cffb    ``hje_dispatch``    views (rebuild)   --              --          --            --           --     5,076
 22    052bd33    ``hje_lane``        sign-off          +10.5           0           +5.2 FF       0            0      12,465
 22    052bd33    ``hje_dispatch``    sign-off          +6.9            0           +5.4 FF       0            0      5,076
 22    052bd33    ``hje_top``         sign-off          +0.6            0           +0.6 FF       0            436    102,151
 23    9a644bb    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 23    9a644bb    ``hje_dispatch``    sign-off          +5.6            0           +3.9 FF       0            0      5,097
 23    9a644bb    ``hje_top``         detailed route    +5.0            0           -97.8 SS      0            --     102,100
 24    e5c6fe4    all                 stopped           --              --          --            --           --     --
 25    9906b41    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 25    9906b41    ``hje_dispatch``    sign-off          +5.6            0           +3.9 FF       0            0      5,097
 25    9906b41    ``hje_top``         sign-off          +18.3           0           +0.05 FF      0            436    102,121
 26    6ab1be1    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 26    6ab1be1    ``hje_dispatch``    sign-off          +5.6            0           +3.9 FF       0            0      5,097
 26    6ab1be1    ``hje_top``         sign-off          +19.0           0           +2.2 FF       0            436    102,129
 27    6ab1be1    all (rebuild)       final GDS         +22.6 (top)     0           --            --           --     --
 27    1e4f1d9    ``hje_top`` change  sign-off (trial)  +19.0           0           +2.2 FF       0            442    102,129
 27    a1c1fcf    ``hje_top`` change  sign-off (trial)  +19.0           0           +2.2 FF       0            436    102,129
 28    d40c325    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 28    d40c325    ``hje_dispatch``    sign-off          +5.6            0           +3.9 FF       0            0      5,097
 28    d40c325    ``hje_top`` change  sign-off          +19.0           0           +2.2 FF       0            436    102,129
 29    654f195    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 29    7eb1744    ``hje_dispatch``    sign-off          +13.2           0           -2.6 FF       0            0      5,086
 29    7eb1744    ``hje_top``         sign-off          +18.1           0           +4.2 FF       0            442    102,250
 30    7d64363    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 30    7d64363    ``hje_dispatch``    sign-off          +13.2           0           +4.2 FF       0            0      5,090
 30    7d64363    ``hje_top``         sign-off          +16.7           0           +0.07 FF      0            456    102,272
 31    ba832f7    ``hje_top``         ECO, slack only   +16.7 (ECO)     0           0.0 FF        0            --     --
 33    8ba3345    ``hje_lane``        sign-off          +19.3           0           +5.8 FF       0            0      12,484
 33    8ba3345    ``hje_dispatch``    sign-off          +13.2           0           +4.2 FF       0            0      5,090
 33    8ba3345    ``hje_top``         sign-off          +19.5           0           +4.3 FF       0            456    102,270
=====  =========  ==================  ================  ==============  ==========  ============  ===========  =====  ============
