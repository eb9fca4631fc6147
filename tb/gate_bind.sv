bind ICGx2_ASAP7_75t_R gate_watch u_gate_watch (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
