Runs
====

Setup is at SS and hold at FF. Placement figures use estimated parasitics
and ideal clocks, and show hold before and after the trial hold repair. Tree
figures use placement parasitics with the built tree, global route figures
the global route's parasitics after its repair, and routed figures the
extracted wires. Every figure that rests on the SRAM timing is an estimate,
because the fakeram Liberty is typical only. A figure that a run did not
measure is shown as --.

====================================  =========================  ========  ========  ===========  ========  ===========  ============================
run                                   stage                      WNS (ps)  TNS (ps)  hold (ps)    overflow  DRC          area
====================================  =========================  ========  ========  ===========  ========  ===========  ============================
place_trial_scan_enable               placement                  -52.9     -7205.2   -0.1 / --    --        --           24,985 um2 core, 56.47% used
synthesis_vt_mix, older RTL           placement                  -27.0     -864.3    1.7 / 10.2   --        --           24,985 um2 core, 56.30% used
synthesis_vt_mix, 3 Vt                placement                  -0.3      -0.5      1.5 / 10.4   --        --           24,776 um2 core, 56.60% used
synthesis_vt_mix, LVT                 placement                  -0.2      -0.3      -3.0 / 10.0  --        --           24,776 um2 core, 56.59% used
cts_first_tree                        clock tree                 -2.1      -19.0     14.7         --        --           24,776 um2 core, 59.15% used
global_route_first                    global route               -45.6     -529.1    9.1          0         --           24,776 um2 core, 59.46% used
detailed_route_first                  detailed route, stopped    --        --        --           0         7 at pass 8  --
second_tree_and_route                 clock tree                 -7.7      -26.7     14.7         --        --           24,776 um2 core, 59.19% used
second_tree_and_route                 global route               -8.0      -51.0     10.0         0         --           24,776 um2 core, 59.36% used
second_tree_and_route                 detailed route, extracted  -57.2     -551.0    7.5          0         0            24,776 um2 core, 59.36% used
eco_extracted_repair, clock rerouted  ECO, extracted             -64.4     -620.8    -9.9         0         0            --
eco_extracted_repair, clock kept      ECO, extracted             -44.4     -630.6    7.2          0         0            core lost in the DEF
third_route_margin                    global route               -4.9      -25.5     10.0         0         --           24,776 um2 core, 59.40% used
third_route_margin                    detailed route, extracted  -44.4     -310.6    6.5          0         0            24,776 um2 core, 59.40% used
eco_extracted_repair, final form      ECO, extracted             -18.8     -100.2    -9.5         0         0            24,776 um2 core, 59.43% used
eco_extracted_repair, hold touch-up   ECO, extracted             -18.8     -100.2    5.6          0         0            24,776 um2 core, 59.43% used
frozen_rtl_flow                       placement                  0.0       0.0       -0.0 / 10.0  --        --           24,985 um2 core, 56.43% used
frozen_rtl_flow                       clock tree                 1.9       0.0       14.8         --        --           24,985 um2 core, 59.23% used
frozen_rtl_flow                       global route               22.3      0.0       9.2          0         --           24,985 um2 core, 59.63% used
frozen_rtl_flow                       detailed route, extracted  -2.1      -2.7      6.1          0         0            24,985 um2 core, 59.63% used
frozen_rtl_flow                       ECO and hold touch-up      9.4       0.0       6.5          0         0            24,985 um2 core, 59.67% used
signoff_make_clean                    sign-off, clean checkout   9.4       0.0       6.5          0         0            24,985 um2 core, 59.67% used
signoff_closure                       sign-off, outline goal     9.4       0.0       6.5          0         0            24,985 um2 core, 59.67% used
release_1_0                           release, clean checkout    9.4       0.0       6.5          0         0            24,985 um2 core, 59.67% used
tree_scan_hold_recovery, no buffers   placement                  -2.4      -5.8      -0.6 / 10.8  --        --           24,985 um2 core, 57.24% used
tree_scan_hold_recovery, gates        clock tree                 7.2       0.0       14.8         --        --           24,985 um2 core, 58.12% used
tree_scan_hold_recovery, roots        clock tree                 11.7      0.0       14.8         --        --           24,985 um2 core, 58.50% used
tree_scan_hold_recovery, roots        global route               27.4      0.0       8.1          0         --           24,985 um2 core, 58.89% used
release_1_1, first build              clock tree                 12.1      0.0       14.6         --        --           24,985 um2 core, 58.48% used
release_1_1, first build              global route               27.0      0.0       10.1         0         --           24,985 um2 core, 58.88% used
release_1_1, first build              sign-off                   14.2      0.0       7.6          0         1 short      24,985 um2 core, 58.91% used
release_1_1, second build             clock tree                 9.0       0.0       14.5         --        --           24,985 um2 core, 58.40% used
release_1_1, second build             global route               6.5       0.0       10.4         0         --           24,985 um2 core, 58.73% used
release_1_1, second build             sign-off                   -5.8      -5.9      9.3          0         0            24,985 um2 core, 58.77% used
release_1_1, second ECO by hand       ECO, extracted             -37.3     --        9.8          0         0            --
eco_kept_wires, wires kept            ECO, extracted             1.9       0.0       10.1         0         0            --
eco_kept_wires, Vt in repair session  ECO round 1, extracted     -48.4     -60.4     10.7         0         0            --
eco_kept_wires, both rounds           sign-off                   1.8       0.0       12.1         0         0            24,985 um2 core, 58.09% used
release_1_1, third build              sign-off                   1.8       0.0       12.1         0         0            24,985 um2 core, 58.09% used
release_1_1, fourth build             sign-off                   -4.0      -4.0      12.1         0         0            24,985 um2 core, 58.10% used
placement_data_flow, buffers          clock tree                 -35.3     -212.4    14.6         --        --           24,985 um2 core, 59.06% used
placement_data_flow, frozen           global route               -30.0     -126.8    10.2         0         --           24,985 um2 core, 58.32% used
placement_data_flow, copy             global route               -7.7      -21.6     10.3         0         --           24,985 um2 core, 59.47% used
placement_data_flow, strip            global route               14.2      0.0       11.0         0         --           24,985 um2 core, 59.55% used
placement_data_flow, bd3d64e          clock tree                 -86.4     -864.4    14.8         --        --           24,985 um2 core, 59.10% used
placement_data_flow, bf117f2          clock tree                 14.2      0.0       14.5         --        --           24,985 um2 core, 59.19% used
release_1_1, fifth build              global route               22.1      0.0       6.7          0         --           24,985 um2 core, 59.37% used
release_1_1, fifth build              detailed route, 0 DRC      29.0      0.0       -3.1         --        0            --
release_1_1, fifth build              ECO round 1, DRT-1231      --        --        --           --        --           stopped
release_1_1, RVT tree                 global route               -22.0     -92.6     11.3         0         --           24,985 um2 core, 59.51% used
release_1_1, trial on fifth build     detailed route, unchanged  --        --        --           --        DRT-1231     stopped at about 10% of pass 1
release_1_1, sixth build, b0e51b7     ECO, Vt recovery           18.9      0.0       13.4         --        0            views stopped, 3 unannotated
release_1_1, sixth build              global route               20.2      0.0       8.9          0         --           24,985 um2 core, 59.37% used
release_1_1, sixth build              detailed route, extracted  27.2      0.0       2.5          --        0            --
release_1_1, sixth build              hold touch-up, rerouted    29.0      0.0       7.6          --        0            --
release_1_1, sixth build, 10221d3     sign-off                   8.7       0.0       14.6         0         0            24,985 um2 core, 59.38% used
release_1_1, sixth build              sign-off                   20.0      0.0       14.6         0         0            24,985 um2 core, 59.38% used
release_1_1, hold cells out, 837a167  hold touch-up              27.2      0.0       2.5          --        --           GRT-0703, stopped
tree_slvt_leaves, A                   clock tree                 15.1      0.0       14.6         --        --           24,985 um2 core, 58.60% used
tree_slvt_leaves, P                   clock tree                 14.8      0.0       14.5         --        --           24,985 um2 core, 58.55% used
release_1_1, 1414f37                  global route               35.7      0.0       4.3          0         --           24,985 um2 core, 58.78% used
release_1_1, 1414f37                  detailed route, stopped    --        --        --           --        0            stopped after the route
release_1_1, release build            clock tree                 14.8      0.0       14.5         --        --           24,985 um2 core, 58.55% used
release_1_1, release build            global route               36.9      0.0       10.4         0         --           24,985 um2 core, 58.73% used
release_1_1, release build            detailed route, extracted  35.3      0.0       1.1          --        0            --
release_1_1, release build            hold touch-up, rerouted    32.9      0.0       7.3          --        0            --
release_1_1, release build            sign-off, release          19.7      0.0       12.3         0         0            24,985 um2 core, 58.73% used
release_1_2, first build              clock tree                 -11.7     -50.5     14.5         --        --           24,985 um2 core, 58.41% used
release_1_2, first build              global route               1.1       0.0       10.2         0         --           24,985 um2 core, 58.59% used
release_1_2, first build              detailed route, extracted  17.6      0.0       -1.5         --        0            stopped in the hold touch-up
release_1_2, release build            clock tree                 -11.7     -50.5     14.5         --        --           24,985 um2 core, 58.41% used
release_1_2, release build            global route               14.1      0.0       2.1          0         --           24,985 um2 core, 58.59% used
release_1_2, release build            detailed route, extracted  19.0      0.0       -1.5         --        0            --
release_1_2, release build            hold touch-up, rerouted    21.6      0.0       7.7          --        0            --
release_1_2, release build            sign-off, release          20.0      0.0       9.6          0         0            24,985 um2 core, 58.60% used
release_1_3, trial A                  clock tree                 -2.7      -2.7      14.6         --        --           24,985 um2 core, 58.41% used
release_1_3, trial A                  global route               13.0      0.0       10.0         0         --           24,985 um2 core, 58.61% used
release_1_3, trial A                  detailed route, extracted  --        --        --           --        0            --
release_1_3, trial E                  clock trim, extracted      --        --        --           --        0            --
release_1_3, release build            hold touch-up, rerouted    14.7      0.0       7.8          --        0            --
release_1_3, release build            sign-off, release          20.1      0.0       8.9          0         0            24,985 um2 core, 58.61% used
release_1_4, trial D                  clock tree                 -2.7      -2.7      14.5         --        --           24,985 um2 core, 58.38% used
release_1_4, trial D                  global route               13.0      0.0       10.1         0         --           24,985 um2 core, 58.56% used
release_1_4, trial E                  clock tree                 -8.1      -17.1     14.6         --        --           24,985 um2 core, 58.40% used
release_1_4, trial E                  global route               27.3      0.0       10.1         0         --           24,985 um2 core, 58.57% used
release_1_4, trial E                  detailed route, extracted  --        --        --           --        1            --
release_1_4, release build            clock tree                 -8.1      -17.1     14.6         --        --           24,985 um2 core, 58.40% used
release_1_4, release build            global route               19.5      0.0       10.0         0         --           24,985 um2 core, 58.56% used
release_1_4, release build            hold touch-up, rerouted    19.8      0.0       8.3          --        0            --
release_1_4, release build            sign-off, release          20.1      0.0       12.6         0         0            24,985 um2 core, 58.56% used
====================================  =========================  ========  ========  ===========  ========  ===========  ============================
