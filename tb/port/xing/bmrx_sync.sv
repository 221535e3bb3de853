module bmrx_sync #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  timeunit 1ps;
  timeprecision 1ps;

  // Compiled in place of the RTL's synchronizer for the crossing runs alone. Each instance sees its input after a
  // delay of its own, up to the constraints' 600 ps maximum, and a bit that changes in the 20 ps before an edge may
  // resolve either way. Both are drawn from +xing_seed, and +xing_ps_<parent>.<instance>=PS sets a delay.

  localparam longint MAX_DELAY_PS = 600;
  localparam longint WINDOW_PS = 20;
  localparam int DEPTH = 8;

  longint unsigned key;
  longint unsigned draws;
  longint delay_ps;
  string name;

  longint change_ps [DEPTH];
  logic [W-1:0] change_value [DEPTH];
  int newest;

  logic [W-1:0] stage1;
  logic [W-1:0] stage2;

  function automatic longint unsigned mix(longint unsigned x);
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // parent and instance, such as u_seed_xfer.u_ack_sync, from the path of the block named draw
  function automatic string local_name(string path);
    int dots;
    int last;
    dots = 0;
    last = path.len() - 1;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 1) begin
          last = i - 1;
        end else if (dots == 3) begin
          return path.substr(i + 1, last);
        end
      end
    end
    return path.substr(0, last);
  endfunction

  initial begin : draw
    longint unsigned seed;
    longint setting;
    name = local_name($sformatf("%m"));
    draws = 0;
    if (!$value$plusargs("xing_seed=%d", seed)) begin
      seed = 1;
    end
    key = mix(seed);
    for (int i = 0; i < name.len(); i++) begin
      key = mix(key ^ longint'(name[i]));
    end
    delay_ps = longint'(key % (MAX_DELAY_PS + 1));
    if ($value$plusargs({"xing_ps_", name, "=%d"}, setting)) begin
      delay_ps = setting;
    end
    if ($test$plusargs("xing_show")) begin
      $display("crossing %s %0d ps", name, delay_ps);
    end
    newest = 0;
    for (int i = 0; i < DEPTH; i++) begin
      change_ps[i] = -(longint'(1) << 40);
      change_value[i] = '0;
    end
  end

  // input history
  always @(d) begin
    newest = (newest + 1) % DEPTH;
    change_ps[newest] = $time;
    change_value[newest] = d;
  end

  function automatic logic [W-1:0] value_at(longint at);
    int slot;
    slot = newest;
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (change_ps[slot] <= at) begin
        return change_value[slot];
      end
      slot = (slot + DEPTH - 1) % DEPTH;
    end
    return change_value[slot];
  endfunction

  always @(posedge clk) begin
    logic [W-1:0] arrived;
    logic [W-1:0] settled;
    arrived = value_at($time - delay_ps);
    settled = value_at($time - delay_ps - WINDOW_PS);
    for (int i = 0; i < W; i++) begin
      if (arrived[i] !== settled[i]) begin
        draws++;
        if (mix(key ^ draws) & 1) begin
          arrived[i] = settled[i];
        end
      end
    end
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= arrived;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
