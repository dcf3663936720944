`timescale 1ns / 1ps

// Settings of the synchronizer model, by instance name.
package sync_settle;
  real path_ns[string];          // input path delay
  real aperture_ns = 0.020;      // first stage caught changing within this of its edge
  int  policy = 2;               // 0 old value, 1 new value, 2 random per bit
  int  caught_changing[string];
  int  settled_old[string];
endpackage

// Two-stage synchronizer with a delayed input and a first stage that settles either way.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] present;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage1;
  realtime          changed_at = -1.0e9;
  string            name;

  // SETTINGS
  // The instance name is the last part of the path, and +sync_path_NAME=NS, +sync_policy=N and
  // +sync_aperture_ns=NS set the model from the command line.
  initial begin
    string path;
    real   value;
    int    number;
    path = $sformatf("%m");
    name = path;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        name = path.substr(i + 1, path.len() - 1);
        break;
      end
    end
    if ($value$plusargs({"sync_path_", name, "=%f"}, value)) begin
      sync_settle::path_ns[name] = value;
    end
    if ($value$plusargs("sync_policy=%d", number)) begin
      sync_settle::policy = number;
    end
    if ($value$plusargs("sync_aperture_ns=%f", value)) begin
      sync_settle::aperture_ns = value;
    end
    sync_settle::caught_changing[name] = 0;
    sync_settle::settled_old[name] = 0;
  end

  // PATH DELAY
  always @(d) begin
    arrived <= #(sync_settle::path_ns.exists(name) ? sync_settle::path_ns[name] : 0.0) d;
  end

  always @(arrived) begin
    previous = present;
    present = arrived;
    changed_at = $realtime;
  end

  // FIRST STAGE
  // The decision is taken once the aperture has closed behind the edge. An input that changed
  // inside the aperture settles per bit to the old or the new value, as the policy says.
  always @(posedge clk) begin
    realtime edge_at;
    logic [WIDTH-1:0] pick;
    edge_at = $realtime;
    #(sync_settle::aperture_ns);
    if (changed_at >= edge_at - sync_settle::aperture_ns && !$isunknown(previous)) begin
      case (sync_settle::policy)
        0: pick = '0;
        1: pick = '1;
        default: pick = WIDTH'($urandom);
      endcase
      stage1 = (present & pick) | (previous & ~pick);
      sync_settle::caught_changing[name]++;
      if (stage1 != present) begin
        sync_settle::settled_old[name]++;
      end
    end else begin
      stage1 = present;
    end
  end

  // SECOND STAGE
  always @(posedge clk) begin
    q <= stage1;
  end

endmodule
