module l1_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [3:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  int           latency,
  input  logic [39:0]  slow_address,
  input  int           slow_latency,
  input  int           arready_stall_percent,
  input  int           rvalid_stall_percent,
  input  bit           interleave,
  input  logic [63:0]  seed,
  input  bit           checks_enabled,
  input  bit           planes_overlap,
  output int           error_count,
  output int           burst_count,
  output int           luma_burst_count,
  output int           chroma_burst_count,
  output int           beat_count,
  output int           outstanding,
  output int           outstanding_peak
);
  timeunit 1ns;
  timeprecision 1ps;
  import reference_model::*;

  bit          active [16];
  logic [39:0] address [16];
  int          length [16];
  int          beat [16];
  longint      first_beat_cycle [16];
  longint      arrival [16];
  longint      cycle;
  longint      arrival_count;
  logic [63:0] random_state;
  bit          waiting;
  int          current;
  logic [39:0] held_address;
  logic [3:0]  held_id;
  logic [7:0]  held_length;
  logic [2:0]  held_size;
  logic [1:0]  held_burst;
  int          chosen;

  initial begin
    cycle = 0;
    arrival_count = 0;
    error_count = 0;
    burst_count = 0;
    luma_burst_count = 0;
    chroma_burst_count = 0;
    beat_count = 0;
    outstanding = 0;
    outstanding_peak = 0;
    random_state = 64'd1;
    waiting = 0;
    current = -1;
    for (int id = 0; id < 16; id++) begin
      active[id] = 0;
    end
  end

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[31:0] % 100);
  endfunction

  function automatic void report(string message);
    if (checks_enabled) begin
      if (error_count < 10) begin
        $display("ERROR %0t L1 cycle %0d: %s", $realtime, cycle, message);
      end
      error_count++;
    end
  endfunction

  function automatic int pick_burst();
    int picked;
    int candidates [16];
    int count;
    longint oldest;
    picked = -1;
    count = 0;
    oldest = 0;
    for (int id = 0; id < 16; id++) begin
      if (active[id] && cycle + 1 >= first_beat_cycle[id] + beat[id]) begin
        candidates[count] = id;
        count++;
        if (picked < 0 || arrival[id] < oldest) begin
          picked = id;
          oldest = arrival[id];
        end
      end
    end
    if (interleave && count > 1) begin
      picked = candidates[random_percent() % count];
    end
    return picked;
  endfunction

  task automatic present(int id);
    logic [39:0] beat_address;
    beat_address = address[id] + 40'(16 * beat[id]);
    axi_rvalid <= 1'b1;
    axi_rid <= 4'(id);
    axi_rdata <= memory_beat(beat_address);
    axi_rresp <= beat_response(beat_address);
    axi_rlast <= (beat[id] == length[id]);
    current = id;
  endtask

  // ARVALID must stay low throughout ARESETn
  always @(negedge rst_n or posedge axi_arvalid or negedge clk) begin
    #0.001;
    if (!rst_n && axi_arvalid) begin
      report("axi_arvalid high while rst_n is low");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        active[id] = 0;
      end
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rid <= 4'd0;
      axi_rresp <= 2'd0;
      axi_rdata <= '0;
      waiting = 0;
      current = -1;
      outstanding = 0;
      random_state = seed | 64'd1;
    end else begin
      cycle++;

      // read data handshake
      if (axi_rvalid && axi_rready) begin
        beat_count++;
        beat[current]++;
        if (beat[current] > length[current]) begin
          active[current] = 0;
          outstanding--;
        end
        current = -1;
      end

      // address channel rules
      if (waiting) begin
        if (!axi_arvalid) begin
          report("axi_arvalid withdrawn before its handshake");
        end else if (axi_araddr != held_address || axi_arid != held_id || axi_arlen != held_length
                     || axi_arsize != held_size || axi_arburst != held_burst) begin
          report($sformatf("address channel changed while waiting: %h id %0d len %0d", axi_araddr, axi_arid, axi_arlen));
        end
      end
      if (axi_arvalid && axi_arready) begin
        burst_count++;
        if (axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
          report($sformatf("burst size %0d type %0d, expected 4 and INCR", axi_arsize, axi_arburst));
        end
        if (axi_arlen == 8'd7) begin
          luma_burst_count++;
          if (axi_araddr[6:0] != 0) begin
            report($sformatf("luma fill at %h is not at a tile start", axi_araddr));
          end
        end else if (axi_arlen == 8'd15) begin
          chroma_burst_count++;
          if (axi_araddr[7:0] != 0) begin
            report($sformatf("chroma fill at %h is not at a tile start", axi_araddr));
          end
        end else begin
          report($sformatf("burst length %0d beats", axi_arlen + 1));
        end
        if (active[axi_arid]) begin
          report($sformatf("id %0d reused while its burst is outstanding", axi_arid));
        end
        for (int id = 0; id < 16 && !planes_overlap; id++) begin
          if (active[id] && address[id] == axi_araddr && length[id] == int'(axi_arlen) && id != axi_arid) begin
            report($sformatf("tile %h fetched again while its fill on id %0d is outstanding", axi_araddr, id));
          end
        end
        active[axi_arid] = 1;
        address[axi_arid] = axi_araddr;
        length[axi_arid] = int'(axi_arlen);
        beat[axi_arid] = 0;
        first_beat_cycle[axi_arid] = cycle + longint'(latency) + longint'(axi_araddr == slow_address ? slow_latency : 0);
        arrival[axi_arid] = arrival_count;
        arrival_count++;
        outstanding++;
        if (outstanding > outstanding_peak) begin
          outstanding_peak = outstanding;
        end
      end
      waiting = axi_arvalid && !axi_arready;
      held_address = axi_araddr;
      held_id = axi_arid;
      held_length = axi_arlen;
      held_size = axi_arsize;
      held_burst = axi_arburst;

      axi_arready <= (random_percent() >= arready_stall_percent);

      // next beat, held until its handshake
      if (current < 0) begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
        if (random_percent() >= rvalid_stall_percent) begin
          chosen = pick_burst();
          if (chosen >= 0) begin
            present(chosen);
          end
        end
      end
    end
  end

endmodule
