Runs
====

One row for each run that decided something. Setup is worst slack at SS and
hold at FF, both in ps; "extracted" figures come after detailed routing and
extraction, the others from the flow's own estimate at that stage. Area is
the die. DRC is the router's count; the sign-off deck's markers are in each
run's record (r08: 43,235 at the top, in its power grid; r09: none outside
the classes that stock blocks break). Each run's record
has the paths and the cause.

====  ==========  ==========================  ============  ===========  ========  ==========  =====  ==================  =========================================
run   level       stage reached               setup WNS     setup TNS    hold WNS  overflow    DRC    area (um)           record
====  ==========  ==========================  ============  ===========  ========  ==========  =====  ==================  =========================================
r01   both        synthesis                   --            --           --        --          --     --                  `r01_cell_count`
r02   firn_part   final, extracted            +20.7         0            -128      0           0      79.5 x 125.3        `r02_part_first_layout`
r03   firn_top    final, extracted            -79.4         -11,284      +5.3      6 edges     0      224.6 x 522.7       `r03_top_first_layout`
r04   firn_part   final, extracted            +45.5         0            -6.6      0           0      79.5 x 125.3        `r04_event_register`
r04   firn_top    final, extracted            +6.4          0            -0.8      0           0      224.6 x 522.7       `r04_event_register`
r05   firn_part   whole sign-off              PASS (slack)  --           --        --          0      --                  `r05_part_first_signoff`
r06   firn_top    final, extracted            +16.3         0            +12.5     7 edges     0      224.6 x 522.7       `r06_top_timing_closure`
r07   firn_part   whole sign-off              +58.9         0            +14.4     0           0      79.5 x 125.3        `r07_part_signoff`
r08   firn_part   whole sign-off, PASS        +41.1         0            +13.0     0           0      79.5 x 125.3        `r08_signoff`
r08   firn_top    whole sign-off              +25.7         0            +12.1     0           0      224.6 x 522.7       `r08_signoff`
r09   firn_part   whole sign-off, PASS        +42.4         0            +15.2     0           0      79.5 x 125.3        `r09_drc_closure`
r09   firn_top    drc; IR, timing, LVS        +30.1         0            +13.7     0           0      224.6 x 522.7       `r09_drc_closure`
r10   both        idle-power check            --            --           --        --          --     --                  `r10_power`
r11   both        bench and mutants           --            --           --        --          --     --                  `r11_mutants`
r12   both        BIST on routed netlists     --            --           --        --          --     --                  `r12_bist_netlists`
r13   firn_part   make signoff, PASS          +42.4         0            +15.2     0           0      79.5 x 125.3        `r13_make_signoff`
r13   firn_top    make signoff, PASS          +30.1         0            +13.7     0           0      224.6 x 522.7       `r13_make_signoff`
r14   firn_part   release 1.0, PASS           +42.4         0            +15.2     0           0      79.5 x 125.3        `r14_release`
r14   firn_top    release 1.0, PASS           +30.1         0            +13.7     0           0      224.6 x 522.7       `r14_release`
r15   firn_part   ECO, whole sign-off, PASS   +42.4         0            +15.2     0           0      79.5 x 125.3        `r15_eco`
r15   firn_top    ECO, logic checks           +22.7 (flow)  0            +13.8     0           0      224.6 x 522.7       `r15_eco`
r16   firn_part   ECO, make signoff, PASS     +42.4         0            +15.2     0           0      79.5 x 125.3        `r16_eco_signoff`
r16   firn_top    ECO, make signoff, PASS     +30.1         0            +13.7     0           0      224.6 x 522.7       `r16_eco_signoff`
r17   firn_part   ECO, make signoff, PASS     +42.4         0            +15.2     0           0      79.5 x 125.3        `r17_release_1_1`
r17   firn_top    ECO, PASS; BIST check fail  +30.1         0            +13.7     0           0      224.6 x 522.7       `r17_release_1_1`
r18   firn_part   release 1.1, PASS           +42.4         0            +15.2     0           0      79.5 x 125.3        `r18_release_1_1`
r18   firn_top    release 1.1, PASS           +30.1         0            +13.7     0           0      224.6 x 522.7       `r18_release_1_1`
r19   firn_part   release 2.0, PASS           +43.3         0            +13.5     0           0      79.5 x 125.3        `r19_release_2_0`
r19   firn_top    2.0, FAIL: one slew         +24.0         0            +15.1     0           0      224.6 x 522.7       `r19_release_2_0`
r20   firn_part   release 2.0, PASS           +43.3         0            +13.5     0           0      79.5 x 125.3        `r20_release_2_0`
r20   firn_top    release 2.0, PASS           +24.0         0            +15.1     0           0      224.6 x 522.7       `r20_release_2_0`
r21   firn_part   release 2.1, PASS           +43.3         0            +13.5     0           0      79.5 x 125.3        `r21_release_2_1`
r21   firn_top    release 2.1, PASS           +24.0         0            +15.1     0           0      224.6 x 522.7       `r21_release_2_1`
r22   firn_part   trial at 666 ps, slack      +44.3         0            +3.7      0           0      79.5 x 125.3        `r22_trial_666`
r22   firn_top    trial at 666 ps, slack      +10.3         0            +12.4     0           0      224.6 x 522.7       `r22_trial_666`
r23   firn_part   release 3.0, PASS           +39.8         0            +17.0     0           0      79.5 x 125.3        `r23_release_3_0`
r23   firn_top    release 3.0, PASS           +10.2         0            +12.2     0           0      224.6 x 522.7       `r23_release_3_0`
r24   firn_part   signoff and release, PASS   +39.8         0            +17.0     0           0      79.5 x 125.3        `r24_register_port`
r24   firn_top    held command; FAIL levels   +11.8         0            +12.3     0           0      224.6 x 522.7       `r24_register_port`
r25   firn_part   make signoff, PASS          +39.8         0            +17.0     0           0      79.5 x 125.3        `r25_make_signoff`
r25   firn_top    make signoff, PASS          +11.8         0            +12.3     0           0      224.6 x 522.7       `r25_make_signoff`
====  ==========  ==========================  ============  ===========  ========  ==========  =====  ==================  =========================================
