Sign-off of the top, whole run 02
=================================

``signoff run signoff/bier_frr.toml -j 10 --record`` on the top of runs/top_route_04.rst (commit 88d716f), with
the slices as hardened blocks, the slice's PASS of runs/signoff_slice_03.rst beside it (the slice's GDS, LEF,
Liberty and RTL are byte-identical to those that run judged) and an empty pending list.

When this record was written, 2 hours 18 minutes in, the run had passed 28 checks and was still in ``routing``;
its verdict is not recorded here. The whole run that followed, runs/signoff_top_03.rst, passed.

A first whole run on the same layout (``-j 6``, 2 hours 5 minutes) passed 28 checks and failed ``levels``:
"bier_slice: no run of its own has judged this GDS". The layout had been built in a second build folder, to which
the slice's sign-off output had not been copied, so the top's run found no slice run to read; its power also
left the slices out (56.2 mW). With the slice's run copied in, ``signoff run --only levels`` passed, and the whole
run above was made again. The figures below are from the first run, whose checks other than ``levels`` and
``power`` the second run repeated with the same results so far; the second run counts each slice at the
61.88 mW of its own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or place
   * - setup slack, func, SS
     - +37.8 ps (top_route_03's layout: +19.0 ps)
     - ``live_up[178]`` to ``u_live.live_q[178]``
   * - output setup, func, SS
     - +72.1 ps
     - egress tunnel table to ``copy_encap[194]``
   * - hold slack, func, FF
     - +8.6 ps
     - ``g_slice[1].u_skid.tail[46]`` to ``tail[65]`` (SI)
   * - hold slack, shift, FF
     - +4.4 ps (before: +0.2 ps)
     - ``scan_in[8]`` to ``u_apb.hold_addr[0]`` (SI)
   * - mean clock arrival at SS, skew, clock slew at TT
     - 529.7 ps, 27.9 ps, 25.8 ps
     - top's own registers
   * - static IR drop, VDD / VSS
     - 1.20% / 1.14% in the first run; PASS in the second, figure not read out
     - at the egress tunnel tables, limit 2%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 99.2%
     - the ``test_mode`` bypass of the reset synchronizers is not taken
   * - DRC violations, router violations, opens
     - 0, 0, 0 of 54,556 nets (first run)
     -
   * - cells (size check), placed cells, utilization
     - 24,763, 50,146, 64.5%
     - the size check leaves buffers and ties aside

The two thinnest margins of runs/signoff_top_01.rst grew: setup on the liveness inputs from +19.0 to +37.8 ps,
since the ECO stage now takes out the hold buffers that had outlived their need there, and hold in shift mode at
the APB scan input from +0.2 to +4.4 ps, since the ECO's port hold margin now covers that input.
