module jtag_tap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_PERIOD = 20.0;
  localparam int MAX_PRINTED = 60;
  localparam logic [31:0] IDCODE = 32'h1A7E_0A5B;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BIST_MODE = 4'b1010;

  // status nets change this far from a TCK edge, in ps
  localparam int OFFSETS = 6;
  localparam int OFFSET_PS [OFFSETS] = '{-60, -30, -10, 10, 30, 60};

  // captures from this many TCK cycles before the change to this many after
  localparam int FIRST_LEAD = -2;
  localparam int LAST_LEAD = 8;

  // a capture this many TCK cycles after the change must show the new status
  localparam int SETTLED_LEAD = 6;

  // idle TCK cycles ahead of each timed scan
  localparam int SETTLE_STEPS = 6;
  localparam int LEAD_STEPS = 10;

  typedef enum int {IDLE, RUNNING, DONE} engine_state_t;

  logic        tap_tck;
  logic        tap_trst_n;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        bist_start;
  logic        zero_only;
  logic        status_fail;
  logic [3:0]  status_macro;
  logic [16:0] status_cycles;
  logic [2:0]  status_background;

  // the engine's status nets as the TAP receives them, each net with its own arrival
  localparam int STATUS_NETS = 2;
  logic [STATUS_NETS-1:0] status_nets;
  string       net_names [STATUS_NETS] = '{"done", "started"};

  // The encoding of the engine's state on the status nets. A change of the
  // TAP's status inputs is made here, in net_names and in the connection below.
  function automatic logic [STATUS_NETS-1:0] nets_of(engine_state_t state);
    return {state != IDLE, state == DONE};
  endfunction

  jtag_tap dut (
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .bist_start        (bist_start),
    .zero_only         (zero_only),
    .status_started    (status_nets[1]),
    .status_done       (status_nets[0]),
    .status_fail       (status_fail),
    .status_macro      (status_macro),
    .status_cycles     (status_cycles),
    .status_background (status_background)
  );

  // the instruction register has no port, so its update is read from the register
  logic [3:0]  instruction_now;
  assign instruction_now = dut.instruction;

  int          error_count;
  int          captures;
  int          mixtures;

  initial begin
    tap_tck = 1'b0;
    forever begin
      #(TCK_PERIOD / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // BIST_STATUS as the interface gives it for each state of the engine
  function automatic logic [31:0] status_word(engine_state_t state);
    logic [31:0] word;
    word = '0;
    word[0] = state == DONE;
    word[2] = state == RUNNING;
    if (state == DONE) begin
      word[1] = status_fail;
      word[6:3] = status_macro;
      word[24:8] = status_cycles;
      word[27:25] = status_background;
    end
    return word;
  endfunction

  function automatic string state_name(engine_state_t state);
    case (state)
      RUNNING: return "running";
      DONE: return "done";
      default: return "idle";
    endcase
  endfunction

  // TAP driver: TMS and TDI change at the falling edge, TDO is sampled at the rising edge

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int steps);
    bit ignored;
    repeat (steps) tap_step(0, 0, ignored);
  endtask

  // from Run-Test/Idle through a scan of length bits back to Run-Test/Idle
  task automatic tap_scan(bit instruction, logic [31:0] data, int length, output logic [31:0] captured);
    bit ignored;
    captured = '0;
    tap_step(1, 0, ignored);
    if (instruction) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic load_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1, {28'd0, code}, 4, captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_reset();
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;
    #(2 * TCK_PERIOD);
    tap_trst_n = 1'b1;
    tap_idle(2);
  endtask

  // engine status

  task automatic set_state(engine_state_t state);
    status_nets = nets_of(state);
  endtask

  // fields of a run that ends, loaded before done rises
  int          run_number;

  task automatic load_run_fields();
    run_number++;
    status_fail = run_number[0];
    status_macro = 4'(run_number % 10);
    status_cycles = 17'(2584 + 37 * run_number);
    status_background = 3'(run_number % 7);
  endtask

  task automatic change_net(int index, logic value, real delay);
    #(delay);
    status_nets[index] = value;
  endtask

  // One capture of BIST_STATUS, lead TCK cycles after the rising edge around
  // which the engine goes from one state to another. The engine changes its
  // nets on one clk edge, and each net reaches the TAP at its own offset from
  // that TCK edge. A capture must show the status before the change or after
  // it, and a capture well after it the status after it.
  task automatic capture_across_change(engine_state_t from, engine_state_t to, int lead, int offset_0, int offset_1);
    logic [31:0] old_status;
    logic [31:0] new_status;
    logic [31:0] captured;
    logic [STATUS_NETS-1:0] nets;
    string change;
    set_state(from);
    tap_idle(SETTLE_STEPS);
    old_status = status_word(from);
    nets = nets_of(to);
    fork
      begin
        tap_idle(LEAD_STEPS);
        tap_scan(0, 32'd0, 32, captured);
      end
      begin
        repeat (LEAD_STEPS + 3 - lead) @(negedge tap_tck);
        if (to == DONE) begin
          load_run_fields();
        end
        fork
          change_net(0, nets[0], TCK_PERIOD / 2.0 + real'(offset_0) / 1000.0);
          change_net(1, nets[1], TCK_PERIOD / 2.0 + real'(offset_1) / 1000.0);
        join
      end
    join
    new_status = status_word(to);
    captures++;
    change = $sformatf("%s %0d ps and %s %0d ps from a TCK edge, %s to %s, captured %0d TCK cycles after that edge",
                       net_names[0], offset_0, net_names[1], offset_1, state_name(from), state_name(to), lead);
    if (captured[0] && captured[2] || !captured[0] && !captured[2] && from != IDLE) begin
      mixtures++;
    end
    if (captured != old_status && captured != new_status) begin
      fail($sformatf("BIST_STATUS %h with %s: done %0d running %0d, neither the status before (%h) nor after (%h)",
                     captured, change, captured[0], captured[2], old_status, new_status));
    end else if (lead < 0 && captured != old_status) begin
      fail($sformatf("BIST_STATUS %h with %s: the change shows before it happened", captured, change));
    end else if (lead >= SETTLED_LEAD && captured != new_status) begin
      fail($sformatf("BIST_STATUS %h with %s: still the status before the change", captured, change));
    end
  endtask

  // the register under an update: 0 the instruction, 1 start, 2 zero_only
  string       register_names [3] = '{"instruction", "start", "zero_only"};

  function automatic logic [3:0] register_value(int register);
    case (register)
      0: return instruction_now;
      1: return {3'd0, bist_start};
      default: return {3'd0, zero_only};
    endcase
  endfunction

  // IEEE 1149.1 loads the instruction at the falling TCK edge in Update-IR
  // and a data register's parallel output at the falling edge in Update-DR.
  // TCK is left low there for a quarter period before the capture, as if stopped.
  task automatic check_update_edge(int register, logic [3:0] value);
    bit ignored;
    int length;
    logic [3:0] old_value;
    logic [3:0] entered;
    logic [3:0] fallen;
    length = register == 0 ? 4 : 1;
    tap_step(1, 0, ignored);
    if (register == 0) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    old_value = register_value(register);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], ignored);
    end
    tap_step(1, 0, ignored);
    #(TCK_PERIOD / 4.0);
    entered = register_value(register);
    @(negedge tap_tck);
    tap_tms = 1'b0;
    #(TCK_PERIOD / 4.0);
    fallen = register_value(register);
    @(posedge tap_tck);
    $display("update of %s to %h: %h before, %h after the rising TCK edge into the Update state, %h after its falling edge",
             register_names[register], value, old_value, entered, fallen);
    if (entered != old_value) begin
      fail($sformatf("%s changed from %h to %h at the rising TCK edge into the Update state", register_names[register], old_value, entered));
    end
    if (fallen != value) begin
      fail($sformatf("%s is %h after the falling TCK edge in the Update state, %h was shifted in", register_names[register], fallen, value));
    end
  endtask

  initial begin
    logic [31:0] captured;
    error_count = 0;
    captures = 0;
    mixtures = 0;
    run_number = 0;
    status_fail = 1'b0;
    status_macro = '0;
    status_cycles = '0;
    status_background = '0;
    set_state(IDLE);
    tap_reset();

    // driver against the IDCODE
    tap_scan(0, 32'd0, 32, captured);
    if (captured != IDCODE) begin
      fail($sformatf("IDCODE %h after a TAP reset, expected %h", captured, IDCODE));
    end

    // update edges
    check_update_edge(0, INSTRUCTION_BIST_CTRL);
    check_update_edge(1, 4'd1);
    check_update_edge(1, 4'd0);
    check_update_edge(0, INSTRUCTION_BIST_MODE);
    check_update_edge(2, 4'd1);
    check_update_edge(2, 4'd0);
    load_instruction(INSTRUCTION_BIST_STATUS);

    // a first start, then the end and the start of later runs
    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
      capture_across_change(IDLE, RUNNING, lead, OFFSET_PS[0], OFFSET_PS[OFFSETS - 1]);
    end
    for (int first = 0; first < OFFSETS; first++) begin
      for (int second = 0; second < OFFSETS; second++) begin
        for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
          capture_across_change(RUNNING, DONE, lead, OFFSET_PS[first], OFFSET_PS[second]);
          capture_across_change(DONE, RUNNING, lead, OFFSET_PS[first], OFFSET_PS[second]);
        end
      end
    end
    $display("tap status: %0d captures across a change of the engine's state, %0d with done and running both set or both clear",
             captures, mixtures);

    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("TAP BENCH FAIL");
      $fatal(1, "jtag_tap unit bench failed");
    end
    $display("TAP BENCH PASS");
    $finish;
  end

endmodule
