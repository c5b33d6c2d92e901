/* register outside every unit of the lane */
module qpv_lane(clk, lane_in_valid, lane_res_valid);
  input clk;
  input lane_in_valid;
  output lane_res_valid;
  wire _001_;
  wire _002_;
  wire _003_;
  INVx1_ASAP7_75t_R _004_ (
    .Y(_001_),
    .A(lane_in_valid)
  );
  DFFHQNx1_ASAP7_75t_R \in_valid$_DFF_P_  (
    .QN(_002_),
    .CLK(clk),
    .D(_001_)
  );
  DFFHQNx1_ASAP7_75t_R \u_spare.flag$_DFF_P_  (
    .QN(_003_),
    .CLK(clk),
    .D(_002_)
  );
  INVx1_ASAP7_75t_R _005_ (
    .Y(lane_res_valid),
    .A(_003_)
  );
endmodule
