Timing models against the flat block at high loads
==================================================

The hand-off views of releases 1.1 and 1.2 were rebuilt from the final
databases of run R5, which were not changed. Only the 24 timing models
differ from R5's views. Both abstracts and all 16 hand-off SDCs are
byte-equal to the committed ones.

Cause
-----

At 20 and 50 fF of output load the late models read up to 12 ps faster than
the flat block. ``write_timing_model`` builds each output table from the
latest arrival at the port with its own load, plus the output buffer's delay
into the table's load taken as a lumped capacitance, less its delay into the
port's own load. The output pin carries that own load as its capacitance
(3.13 fF on ``ahb_hrdata[30]``), which the top adds to its net. The
resistance of the wire from the buffer to the pin is left out, and with it
the delay and the slew degradation that grow with the load. With 50 fF on
``ahb_hrdata[30]`` at SS the block reads::

      53.128  347.537  129.070  282.663 ^ output114/Y (BUFx2_ASAP7_75t_L)
             362.224   38.936  321.599 ^ ahb_hrdata[30] (out)

and the model's table gives 309.6 ps at 53.13 fF. The check held only the
5 fF of the SDC to the flat block. At 20 and 50 fF it held the early model to
the late one and reported the late model's difference without a limit, so the
optimistic late model passed.

Fix
---

``write_timing_model`` still writes the cell with its pins and its setup and
hold arcs. Every clock-to-output and input-to-output table is then timed again on
the flat block at each of the seven loads of its index (1.44 to 92.16 fF),
with the load set on every output and the SPEF read again after it. The late
model takes the latest arrival and slew at the port, the early model the
earliest. The output pins get a capacitance of zero, so that the index is the
load outside the block. The early tables are no longer the late ones moved by
the spread at the port's own load.

``tests/check_liberty.tcl`` now holds the late model on max paths and the
early model on min paths to the flat block at every check load, in both
directions, within 5 ps, and reports the worst late-minus-block and
early-minus-block for each load. Run on R5's committed func SS models it
fails with 206 mismatches, for example::

    FAIL  fabric_clk output ahb_hrdata[30] rise max 20fF flat 3094.20 ps, model 3099.67 ps, late model 5.47 ps ahead of the flat block

(the wording of that run, later changed to "optimistic"). The damaged copy of
the late model in ``check-views-broken`` now also carries one clock-to-output
20 ps earlier at the highest check load alone::

    FAIL  fabric_clk output ahb_hreadyout rise max 50fF flat 2980.13 ps, model 3000.13 ps, late model 20.00 ps optimistic

Results
-------

The table gives the worst late-minus-block and early-minus-block in ps over
every port arc of the functional models, at each check load. A negative late
or a positive early figure is optimistic. Before is R5's check tables, after
is the rebuilt models. The shift models agree with the functional ones to
0.01 ps.

======= ====== ====== ============= ============= ==============
Release Corner Models 5 fF          20 fF         50 fF
                      late / early  late / early  late / early
======= ====== ====== ============= ============= ==============
1.1     SS     before -1.73 / +0.00 -5.47 / -0.56 -11.98 / -1.49
1.1     SS     after  -0.14 / +0.02 -0.11 / +0.69 -2.18 / +0.69
1.1     TT     before -1.58 / +0.00 -4.49 / -0.58 -9.52 / -1.59
1.1     TT     after  -0.10 / +0.01 -0.13 / +0.70 -2.23 / +0.69
1.1     FF     before -1.50 / +0.00 -4.39 / -0.63 -9.92 / -1.68
1.1     FF     after  -0.09 / +0.01 -0.12 / +0.69 -2.16 / +0.70
1.2     SS     before -1.24 / +0.01 -4.32 / -0.22 -9.60 / -0.61
1.2     SS     after  -0.16 / +0.01 -0.13 / +0.07 -0.77 / +0.27
1.2     TT     before -1.18 / +0.00 -3.73 / -0.22 -8.42 / -0.60
1.2     TT     after  -0.09 / +0.02 -0.10 / +0.04 -0.80 / +0.27
1.2     FF     before -1.14 / +0.00 -3.40 / -0.26 -7.42 / -0.67
1.2     FF     after  -0.07 / +0.01 -0.07 / +0.04 -0.78 / +0.27
======= ====== ====== ============= ============= ==============

The largest difference in either direction fell from 12.01 to 2.23 ps. The
old early models were also up to 5.5 ps pessimistic at 20 fF. What remains
at 50 fF comes from linear interpolation between the index points at 46.08
and 92.16 fF (``scan_out[13]`` fall in 1.1, with a late model 2.2 ps faster
than the block).

Seen from the top, the model arcs grow by at most 1.74, 5.50 and 12.05 ps at
5, 20 and 50 fF in 1.1, and 1.26, 4.32 and 9.60 ps in 1.2. At the same
index point the delay tables grow by up to 33.6 ps (1.1 SS) and 31.6 ps
(1.2 SS), because the index is now the outside load alone, and the
transition tables by up to 118 ps at 92.16 fF. Output pin capacitances drop
by up to 5.71 fF to zero. Setup and hold arcs and input capacitances are
unchanged. ``check-views``, ``check-views-broken`` and their ``-eco`` forms
pass on the rebuilt views.

Constraints by configuration
----------------------------

The views flow reads every SDC through make variables: ``MODE_SDC_func``,
``MODE_SDC_shift``, ``HANDOFF_SDC_DIR`` (the ports and internal pair of each
mode) and ``MODEL_SDC_func``, ``MODEL_SDC_shift``, with the block's files as
defaults. The numbered check compares each pair with ``MODE_SDC_<mode>``
instead of ``constraints/<mode>.sdc``. With ``PORT_NUMBERS=yes``,
``check-views-broken`` also fails a port SDC whose core period is
``BROKEN_CORE_PERIOD`` (781.25 ps by default). On 1.2's func SS pair::

    FAIL  only in the reference: create_clock -name core_clk -period 833.3000 [get_ports {core_clk}]
          1153 port slacks compared, worst difference 52.0504 ps (core_clk to scan_out[11] rise max), tolerance 0.01 ps
          mismatches: 401

The 1.28 GHz grade's own files in ``constraints/oviedo_dss_1280`` were run
through the same rules on 1.2's database for func SS alone::

    make check-view-func_SS check-views-broken PORT_NUMBERS=yes BROKEN_CORE_PERIOD=833.3 \
      VIEWS=build/oviedo_dss_1280/views VIEW_INPUTS= VIEW_DB=... VIEW_DEF=... VIEW_SPEF=... \
      MODE_SDC_func=constraints/oviedo_dss_1280/func.sdc MODE_SDC_shift=constraints/oviedo_dss_1280/shift.sdc \
      HANDOFF_SDC_DIR=constraints/oviedo_dss_1280/handoff

Its numbered pair (``set core_period 781.25``) matches its own ``func.sdc``
to 0.0005 ps over 1153 port slacks, and its models pass. Its
``check-views-broken`` passes, and the copy of its port SDC on 833.3 ps fails
with 401 mismatches, the worst port 52.05 ps apart::

    FAIL  only in the reference: create_clock -name core_clk -period 781.2500 [get_ports {core_clk}]

Checked against ``constraints/func.sdc``, as the check did before, the
grade's own pair fails the same way (401 mismatches).

Not checked
-----------

* The check compares port slacks, so the transition tables are not held to
  the block. They are the block's own port slews at each index load.
* Loads above 92.16 fF are extrapolated from the last two index points.
* A top-level tool that takes the output pin's capacitance for its own
  checks now sees none.
* The grade's views were built and checked for func SS alone.
* The sign-off command was not run on the rebuilt views.
