module input_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 157;

  logic write_free_clk = 1'b0;
  logic read_free_clk = 1'b0;
  logic write_rst_pin_n = 1'b1;
  logic read_rst_pin_n = 1'b1;
  real  write_half = 12.5;
  real  read_half = 3.9;

  always #(write_half) write_free_clk = ~write_free_clk;
  always #(read_half) read_free_clk = ~read_free_clk;

  // clock gates as the clock control drives them, with a hold after each opening
  logic write_enable = 1'b1;
  logic read_enable = 1'b1;
  logic write_latched = 1'b1;
  logic read_latched = 1'b1;
  logic write_clk;
  logic read_clk;

  always @(write_free_clk or write_enable) if (!write_free_clk) write_latched = write_enable;
  always @(read_free_clk or read_enable) if (!read_free_clk) read_latched = read_enable;
  assign write_clk = write_free_clk & write_latched;
  assign read_clk = read_free_clk & read_latched;

  logic write_rst_n;
  logic read_rst_n;

  reset_sync u_write_reset (.clk(write_clk), .rst_pin_n(write_rst_pin_n), .test_mode(1'b0), .rst_n(write_rst_n));
  reset_sync u_read_reset (.clk(read_clk), .rst_pin_n(read_rst_pin_n), .test_mode(1'b0), .rst_n(read_rst_n));

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_idle;
  logic             write_wake;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_idle;
  logic             read_wake;
  logic             write_reset_seen;

  input_fifo #(.WIDTH(WIDTH)) dut (
    .test_mode        (1'b0),
    .write_clk        (write_clk),
    .write_rst_n      (write_rst_n),
    .write_free_clk   (write_free_clk),
    .write_rst_pin_n  (write_rst_pin_n),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_data       (write_data),
    .write_idle       (write_idle),
    .write_wake       (write_wake),
    .write_partner_running (),
    .write_taken        (),
    .read_clk         (read_clk),
    .read_free_clk    (read_free_clk),
    .read_rst_n       (read_rst_n),
    .read_rst_pin_n   (read_rst_pin_n),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .read_idle        (read_idle),
    .read_wake        (read_wake),
    .write_reset_seen (write_reset_seen)
  );

  int  errors = 0;
  bit  write_stop = 1'b0;
  bit  read_stop = 1'b0;
  bit  traffic = 1'b1;
  int  write_hold = 4;
  int  read_hold = 4;
  int  write_stops = 0;
  int  read_stops = 0;

  // stop models
  always @(posedge write_free_clk) begin
    if (!write_rst_pin_n) begin
      write_enable <= 1'b1;
      write_hold <= 4;
    end else if (!write_enable) begin
      if (write_wake || !write_stop) begin
        write_enable <= 1'b1;
        write_hold <= 4;
      end
    end else if (write_wake) begin
      write_hold <= 4;
    end else if (write_hold > 0) begin
      write_hold <= write_hold - 1;
    end else if (write_stop && write_idle && !write_valid) begin
      write_enable <= 1'b0;
      write_stops <= write_stops + 1;
    end
  end

  always @(posedge read_free_clk) begin
    if (!read_rst_pin_n) begin
      read_enable <= 1'b1;
      read_hold <= 4;
    end else if (!read_enable) begin
      if (read_wake || !read_stop) begin
        read_enable <= 1'b1;
        read_hold <= 4;
      end
    end else if (read_wake) begin
      read_hold <= 4;
    end else if (read_hold > 0) begin
      read_hold <= read_hold - 1;
    end else if (read_stop && read_idle) begin
      read_enable <= 1'b0;
      read_stops <= read_stops + 1;
    end
  end

  // writer, numbered entries
  int unsigned written = 0;

  function automatic logic [WIDTH-1:0] pattern(int unsigned number);
    return {125'(number * 32'h9e3779b1), number};
  endfunction

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      written = written + 1;
    end
    if (!write_valid || write_ready) begin
      write_valid <= traffic && !write_stop && ($urandom_range(99) < 60);
      write_data <= pattern(written);
    end
  end

  // reader and checks
  int unsigned next_expected = 0;
  int unsigned read_count = 0;
  int unsigned flushed = 0;
  bit gap_allowed = 1'b0;
  int reset_pulses = 0;

  always @(posedge read_clk) begin
    if (write_reset_seen && read_rst_n) reset_pulses <= reset_pulses + 1;
    if (read_valid && read_ready && read_rst_n) begin
      int unsigned number;
      number = read_data[31:0];
      if (read_data != pattern(number)) begin
        $display("corrupt entry %h at %t", read_data[31:0], $time);
        errors++;
      end
      if (number != next_expected) begin
        if (gap_allowed && number > next_expected && number <= written) begin
          flushed += number - next_expected;
        end else begin
          $display("entry %0d read where %0d was expected at %t", number, next_expected, $time);
          errors++;
        end
      end
      gap_allowed = 1'b0;
      next_expected = number + 1;
      read_count <= read_count + 1;
    end
  end

  always @(negedge read_free_clk) begin
    read_ready <= $urandom_range(99) < 70;
  end

  // a read-side reset may flush what was written before it
  always @(negedge read_rst_pin_n) gap_allowed = 1'b1;

  task automatic pulse_reset(bit write_side);
    if (write_side) begin
      write_rst_pin_n = 1'b0;
      #($urandom_range(300, 200));
      write_rst_pin_n = 1'b1;
    end else begin
      read_rst_pin_n = 1'b0;
      #($urandom_range(300, 200));
      read_rst_pin_n = 1'b1;
    end
  endtask

  task automatic settle();
    traffic = 1'b0;
    write_stop = 1'b0;
    read_stop = 1'b0;
    #3000;
    if (next_expected != written && !gap_allowed) begin
      $display("%0d written, next read %0d at %t", written, next_expected, $time);
      errors++;
    end
    traffic = 1'b1;
  endtask

  initial begin
    int seed;
    static int resets_write = 0;
    static int resets_read = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    write_half = 10.0 + $urandom_range(50) / 10.0;
    read_half = 3.0 + $urandom_range(30) / 10.0;
    #($urandom_range(20));
    write_rst_pin_n = 1'b0;
    read_rst_pin_n = 1'b0;
    #300;
    write_rst_pin_n = 1'b1;
    #($urandom_range(50));
    read_rst_pin_n = 1'b1;
    #2000;
    if (!write_ready || dut.read_aligned !== 1'b1) begin
      $display("ports closed after the first reset");
      errors++;
    end

    // traffic with both sides stopping
    repeat (40) begin
      #($urandom_range(2000, 200));
      write_stop = $urandom_range(1);
      read_stop = $urandom_range(1);
    end
    settle();

    // each reset alone at random times, with stops in between
    repeat (16) begin
      #($urandom_range(1500, 100));
      read_stop = $urandom_range(3) == 0;
      write_stop = $urandom_range(3) == 0;
      #($urandom_range(300));
      if ($urandom_range(1)) begin
        pulse_reset(1'b1);
        resets_write++;
      end else begin
        pulse_reset(1'b0);
        resets_read++;
      end
      #($urandom_range(1500, 500));
      settle();
    end

    // a reset of one side in each step of the other side's realignment
    for (int step = 0; step < 16; step++) begin
      bit first_write;
      first_write = step[0];
      #($urandom_range(1500, 500));
      pulse_reset(first_write);
      #(step * 20 + $urandom_range(19));
      pulse_reset(!first_write);
      resets_write++;
      resets_read++;
      #($urandom_range(1500, 500));
      settle();
    end

    // both together
    write_rst_pin_n = 1'b0;
    #($urandom_range(40));
    read_rst_pin_n = 1'b0;
    #250;
    read_rst_pin_n = 1'b1;
    #($urandom_range(40));
    write_rst_pin_n = 1'b1;
    #2000;
    settle();

    $display("%0d written, %0d read, %0d flushed, %0d and %0d stops, %0d write and %0d read resets, %0d reset pulses, %0d errors",
             written, read_count, flushed, write_stops, read_stops, resets_write, resets_read, reset_pulses, errors);
    if (errors == 0 && read_count > 800 && write_stops > 5 && read_stops > 5) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
