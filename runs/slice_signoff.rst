.. ===========================================================================
.. slice_signoff.rst
.. Record of the first sign-off run of the slice
.. ===========================================================================

=================================
Run record: slice sign-off
=================================

1 Run
=====

``signoff run signoff/attn_slice.toml -j 4`` judged the routed slice of the
slice route record, every check included, in about 28 minutes. The verdict
was SIGNOFF FAIL, with 24 checks passed and routing, slack, electrical and
record failed. The failing items, as the tool printed them, are below::

    slack:setup/func/SS  -0.014342 ns (at least 0), accumulate_shift[0]$_DFF_P_/QN
                         to u_half_east/gen_lane[4].u_lane/accumulator[33]$_SDFF_PP0_/D
    electrical:slew/func/SS  23 pins over; worst u_half_east/gen_lane[4].u_lane/_3242_/B
                             0.3652 ns (at most 0.32)
    electrical:port_buffers  8 ports meet logic with no buffer or pad between: scan_out[0] ...
    routing:rules/Metal_Spacing/M4  4 in routing/violations.txt: inst:u_val_bank0/u_macro
                                    and key_read_data[384] at 16.708 84.312 um

Among the checks that passed are the bench, gate simulation, coverage,
mutants, equivalence, drc (no marker beyond a stock block's), lvs, clocks
(clock skew 57 ps, port skew 23 ps) and ir (0.215% against 1.2%). The run
gave 77.0 mW of power on the workload, 69.2 mW of it in the macros.

2 Diagnosis and next fix
========================

The setup paths end at accumulators behind the accumulator clock gate,
whose branch is clocked about 40 ps before the free branch. The slew misses
are one net left after routing without repair. The four spacing markers sit
where the key row abuts the value row with no row between, so the next
floorplan leaves a gap row there. The scan outputs need a buffer at the
ports. Each miss stands in signoff/pending with its figure.
