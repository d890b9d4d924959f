Run r25: first layout of the hold rework, stopped at the clone stage
=====================================================================

The first flow run with the crossbar's CU-field gates opened in reset and the
clone stage's hold multiplexers removed stopped at the clone stage:

::

   FAIL: u_seq.active$_DFF_P_ is over 32 sink pins behind u_seq.u_state_gate.u_icg, which does not open in reset

The new guard lets the clone stage copy a gated register only behind a gate
that opens in reset, and its list named the crossbar's CU-field gates and the
lane gates alone. ``u_seq.u_state_gate`` takes ``issue | ~rst_n`` (RTL and the
gate table of the specification), and release 1.2 copied ``u_seq.active``
behind it without a multiplexer. The gate was added to ``copy_gated_open``.
Placement and stitching before it had run (chains still stitched by place),
and no later stage ran.
