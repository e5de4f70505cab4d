// Register address decode for one AXI4-Lite access.
module slb_regs_decode (
  input  logic [11:0] address,
  output logic        sel_id,
  output logic        sel_control,
  output logic        sel_flush,
  output logic        sel_bp,
  output logic        sel_commit,
  output logic        sel_status,
  output logic        sel_frames,
  output logic        sel_snap,
  output logic        sel_quota,
  output logic        sel_active,
  output logic        sel_held,
  output logic        sel_stat,
  output logic [1:0]  port,
  output logic [2:0]  stat_sel,
  output logic        readable,
  output logic        writable
);

  logic       aligned;
  logic       global_hit;
  logic       port_hit;
  logic [5:0] global_word;
  logic [3:0] port_word;

  assign aligned = address[1:0] == 2'b00;
  assign global_hit = aligned && address[11:8] == 4'h0;
  assign port_hit = aligned && address[11:8] == 4'h1;
  assign global_word = address[7:2];
  assign port_word = address[5:2];
  assign port = address[7:6];

  // GLOBAL REGISTERS
  assign sel_id = global_hit && global_word == 6'd0;
  assign sel_control = global_hit && global_word == 6'd1;
  assign sel_flush = global_hit && global_word == 6'd2;
  assign sel_bp = global_hit && global_word == 6'd3;
  assign sel_commit = global_hit && global_word == 6'd4;
  assign sel_status = global_hit && global_word == 6'd5;
  assign sel_frames = global_hit && global_word == 6'd6;

  // PORT REGISTERS
  assign sel_snap = port_hit && port_word == 4'd0;
  assign sel_quota = port_hit && port_word == 4'd1;
  assign sel_active = port_hit && port_word == 4'd2;
  assign sel_held = port_hit && port_word == 4'd3;
  assign sel_stat = port_hit && port_word >= 4'd4 && port_word <= 4'd10;
  assign stat_sel = 3'(port_word - 4'd4);

  // ACCESS RIGHTS
  assign writable = sel_control
                 || sel_flush
                 || sel_bp
                 || sel_commit
                 || sel_status
                 || sel_snap
                 || sel_quota;
  assign readable = writable
                 || sel_id
                 || sel_frames
                 || sel_active
                 || sel_held
                 || sel_stat;

endmodule
