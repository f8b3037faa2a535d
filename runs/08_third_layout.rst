Run 08: third layout, the four-context RTL routed
=================================================

``make layout`` took the RTL of da7a7a6 (four contexts and the first round of idle-power changes) from synthesis to
GDS. Detailed routing ended clean and antenna repair left nothing::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The final stage's own timing report, with both corners loaded in one session, is worst on the ports::

  max  slow    -0.865 u_core/g_output[0].u_tx/out_data[3]$_DFF_PN0_/Q   out0_data[3]
  max  slow    -0.716 link2_data[3]   u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D
  worst slack min -3.56

These figures are not sign-off's. With several corners loaded the forwarded clocks mix the corners' latencies (run
02), so the output rows are not to be trusted. The link inputs are another matter. The capture flops of link 2 were
placed east of the SRAMs, far from their south pads, because the placement has no region for the south band, and the
clock reaches them late against the pin. A region guide for receivers 2 and 3 in the south band is the next change.
Sign-off was not run on this layout, so DRC, LVS, IR drop and sign-off timing are unchecked here.
