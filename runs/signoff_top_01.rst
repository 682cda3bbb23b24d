Sign-off of the top, whole run 01
=================================

``signoff run signoff/bier_frr.toml -j 6 --record`` on the top of runs/top_route_03.rst (commit a50813e), with the
slices as hardened blocks, the slice's PASS of runs/signoff_slice_03.rst beside it and an empty pending list. It
ran 2 hours 27 minutes, most of it in the DRC deck on 640 of the die's 3,200 windows.

::

   SIGNOFF PASS bier_frr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first start of the same run, beside the slice's run, was ended by the machine's out-of-memory killer after 12
minutes, when the top's run held 28 GB. It gave no verdict. The run above was started again alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or place
   * - setup slack, func, SS
     - +19.0 ps
     - ``live_up[144]`` to ``u_live.live_q[144]``
   * - output setup, func, SS
     - +57.9 ps
     - egress adjacency table to ``copy_encap[193]``
   * - hold slack, func, FF
     - +8.9 ps
     - ``g_slice[3].u_skid.head[63]`` to ``head[41]`` (SI)
   * - hold slack, shift, FF
     - +0.2 ps
     - ``scan_in[8]`` to ``u_apb.hold_wdata[5]`` (SI)
   * - mean clock arrival at SS, skew, clock slew at TT
     - 534.3 ps, 26.9 ps, 25.8 ps
     - top's own registers
   * - static IR drop, VDD / VSS
     - 8.37 mV, 1.20% / 7.96 mV, 1.14%
     - at the egress tunnel tables, limit 2%
   * - power on the workload
     - 303.3 mW
     - SRAMs and slices 284.9 mW, each slice at the 61.9 mW of its own run
   * - mutants caught, all and control
     - 90%, 95%
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 99.2%
     - the ``test_mode`` bypass of the reset synchronizers is not taken
   * - DRC violations, router violations, opens
     - 0, 0, 0 of 52,309 nets
     -
   * - cells (size check), placed cells, utilization
     - 24,763, 47,899, 64.4%
     - the size check leaves buffers and ties aside

The ``equiv`` and ``rtl`` checks, which read the slices' ``scan_in`` pins as changed on the layout of
top_route_02, pass now that the RTL links the slices' chains. The top's hold in shift mode is the thinnest
margin at sign-off (+0.2 ps at FF on the ``pclk`` chain's scan input); the flow's ECO gives the descriptor and
liveness inputs 3 ps of hold margin but not the scan inputs. It passes, and is left as it is.

The bench changed after this run (runs/bench_mutants_01.rst). On the new vectors, CI's ``bench``, ``mutants``
and ``coverage`` steps pass at both levels (CI pre-run on commit 3fa2301), and ``signoff run --only gatesim``
passes at both levels on the netlists of this layout (24 of 24 items each).
