Register groups gated since the reference, written by flow/gated_groups.py from /var/cache/bimini/r21/signoff/bimini_slice

================================== ===== ====== ========= ========= ======== ======
gate                               flops   duty before mW  after mW saved mW chains
================================== ===== ====== ========= ========= ======== ======
u_hypothesis_rows.g_hold[0].u_gate    36  0.000     0.052     0.000    0.052      2
u_hypothesis_rows.g_hold[1].u_gate    36  0.000     0.052     0.000    0.052      0
u_hypothesis_rows.g_hold[2].u_gate    36  0.000     0.052     0.000    0.052      0
u_hypothesis_rows.g_hold[3].u_gate    36  0.000     0.052     0.000    0.052      2
u_selector.g_queue[0].u_gate          35  0.052     0.049     0.005    0.044      0
u_selector.g_queue[1].u_gate          35  0.052     0.049     0.005    0.043      0
u_selector.g_queue[2].u_gate          35  0.052     0.049     0.005    0.043      0
u_selector.g_queue[3].u_gate          35  0.052     0.049     0.005    0.044      3
u_warp.u_form_gate                    59  0.208     0.091     0.030    0.061      0
u_warp.u_own_gate                     36  0.042     0.050     0.005    0.044      0
u_warp.u_source_gate                  36  0.208     0.055     0.018    0.037      0
u_warp.u_tile_gate                    87  0.042     0.123     0.007    0.116      1
all                                  502            0.724     0.083    0.640      8
================================== ===== ====== ========= ========= ======== ======

duty: static probability of the gate's enable at the workload; before: the group's flops in the
reference run; after: the same flops and the gate; chains: hold buffer chains that end at the
group's flops in this run's router table.
