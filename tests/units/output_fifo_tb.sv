`timescale 1ns/1ps
module output_fifo_tb;

  localparam int FRAME_ENTRIES = 1539;
  localparam int FRAME_WORDS = 3078;

  // clocks with a random ratio
  logic cclk = 1'b0;
  logic lclk = 1'b0;
  int unsigned core_half_ps = 4000;
  int unsigned link_half_ps = 10000;
  int unsigned seed;
  string test_name;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    void'($urandom(seed));
    core_half_ps = 3000 + $urandom_range(0, 2000);
    link_half_ps = 7000 + $urandom_range(0, 5000);
    $display("test %s seed %0d core period %0d ps link period %0d ps", test_name, seed, 2 * core_half_ps, 2 * link_half_ps);
  end

  always begin
    #(core_half_ps * 1ps);
    cclk = ~cclk;
  end

  always begin
    #(link_half_ps * 1ps);
    lclk = ~lclk;
  end

  // resets as the clock controls make them
  logic core_pin_n = 1'b0;
  logic link_pin_n = 1'b0;
  logic core_rst_n;
  logic link_rst_n;

  reset_sync u_core_reset (.clk(cclk), .rst_pin_n(core_pin_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_link_reset (.clk(lclk), .rst_pin_n(link_pin_n), .test_mode(1'b0), .rst_n(link_rst_n));

  // dut
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_data = '0;
  logic        write_first = 1'b0;
  logic        write_status = 1'b0;
  logic [31:0] write_word;
  logic        write_idle;
  logic        write_wake;
  logic [7:0]  lost_frames;
  logic        read_valid;
  logic        read_ready;
  logic        read_taken;
  logic [31:0] read_data;
  logic        close_frame;
  logic        close_done;
  logic        read_idle;
  logic        read_wake;
  logic        stop_pending = 1'b0;
  logic [15:0] cable_data;
  logic        cable_valid;
  logic        cable_ready = 1'b0;
  logic        cable_idle;

  output_fifo u_fifo (
    .write_clk       (cclk),
    .write_rst_n     (core_rst_n),
    .write_free_clk  (cclk),
    .write_rst_pin_n (core_pin_n),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_data      (write_word),
    .write_first     (write_first),
    .write_idle      (write_idle),
    .write_wake      (write_wake),
    .lost_frames     (lost_frames),
    .read_clk        (lclk),
    .read_rst_n      (link_rst_n),
    .read_free_clk   (lclk),
    .read_rst_pin_n  (link_pin_n),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_taken      (read_taken),
    .read_data       (read_data),
    .close_frame     (close_frame),
    .close_done      (close_done),
    .read_idle       (read_idle),
    .read_wake       (read_wake)
  );

  cable_interface u_cable (
    .clk          (lclk),
    .rst_n        (link_rst_n),
    .stop_pending (stop_pending),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_taken   (read_taken),
    .read_data    (read_data),
    .close_frame  (close_frame),
    .close_done   (close_done),
    .cable_data   (cable_data),
    .cable_valid  (cable_valid),
    .cable_ready  (cable_ready),
    .idle         (cable_idle)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // expected frame contents
  function automatic logic [31:0] entry_value(input int frame, input int index);
    if (index == 0) return {16'hD5E3, 16'(frame)};
    if (index == FRAME_ENTRIES - 1) return {16'h00C0, 1'b1, 15'(frame)};
    return {16'(frame), 5'd0, 11'(index)};
  endfunction

  function automatic logic [15:0] word_value(input int frame, input int word);
    logic [31:0] entry;
    entry = entry_value(frame, word / 2);
    return (word % 2 == 0) ? entry[31:16] : entry[15:0];
  endfunction

  // packer stand-in, which fills the lost count into the header's status word as the packer does
  assign write_word = write_status ? {write_data[31:16], lost_frames, write_data[7:0]} : write_data;

  int frames_to_send = 4;
  int frame_count = 1;
  int entry_index = 0;
  int frames_opened = 0;
  int stall_percent = 30;
  bit writer_enable = 1'b0;
  bit interrupted[int];

  always @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      if (entry_index != 0) begin
        interrupted[frame_count] = 1'b1;
        frame_count++;
      end
      entry_index = 0;
    end else begin
      if (write_valid && write_ready) begin
        if (entry_index == 0) frames_opened++;
        entry_index++;
        if (entry_index == FRAME_ENTRIES) begin
          entry_index = 0;
          frame_count++;
        end
      end
      if (writer_enable && frame_count <= frames_to_send && $urandom_range(0, 99) >= stall_percent) begin
        write_valid <= 1'b1;
        write_data <= entry_value(frame_count, entry_index);
        write_first <= (entry_index == 0);
        write_status <= (entry_index == 1);
      end else begin
        write_valid <= 1'b0;
      end
    end
  end

  // lost frame counts: the frames missing since the last header whose status word was taken, that
  // frame included if a link reset cut it; a core reset restarts the count
  int lost_reported = 0;
  int header_previous = 0;
  bit header_cut = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(negedge core_pin_n) core_reset_seen = 1'b1;

  task automatic header_lost(input int frame, input int lost);
    int missing;
    missing = frame - header_previous - 1 + int'(header_cut);
    if (missing > 255) missing = 255;
    if (core_reset_seen ? (lost > missing) : (lost != missing)) fail($sformatf("header of frame %0d counts %0d lost frames, expected %0d", frame, lost, missing));
    if (lost != 0) $display("%0t: header of frame %0d counts %0d lost frames", $time, frame, lost);
    lost_reported += lost;
    header_previous = frame;
    header_cut = 1'b0;
    core_reset_seen = 1'b0;
  endtask

  // cable sink and checks
  int ready_percent = 60;
  int word_position = 0;
  int receive_frame = 0;
  int last_frame = 0;
  int frames_received = 0;
  int frames_padded = 0;
  bit padding = 1'b0;
  logic [15:0] held_data;
  logic held_valid = 1'b0;
  logic stop_seen = 1'b0;

  always @(posedge lclk) begin
    cable_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge lclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      if (word_position != 0) $display("%0t: link reset drops frame %0d at word %0d", $time, receive_frame, word_position);
      if (word_position >= 4) header_cut = 1'b1;
      word_position = 0;
      padding = 1'b0;
      held_valid <= 1'b0;
    end else begin
      // offered words hold until taken
      if (held_valid && !(cable_valid && cable_data == held_data)) fail("offered word changed before it was taken");
      held_valid <= cable_valid & ~cable_ready;
      held_data <= cable_data;
      // stop pending holds back new words
      if (stop_seen && !held_valid && cable_valid) fail("new word offered while stop was pending");
      if (cable_valid && cable_ready) begin
        if (word_position == 0) begin
          if (cable_data != 16'hD5E3) fail($sformatf("frame does not start with the sync word (%h)", cable_data));
        end else if (word_position == 1) begin
          receive_frame = int'(cable_data);
          if (receive_frame <= last_frame) fail($sformatf("frame %0d after frame %0d", receive_frame, last_frame));
        end else if (word_position == 3 && !padding) begin
          if (cable_data[7:0] != 8'd1) fail($sformatf("frame %0d status word %h", receive_frame, cable_data));
          header_lost(receive_frame, int'(cable_data[15:8]));
        end else if (padding) begin
          if (word_position < FRAME_WORDS - 2 && cable_data != 16'd0) fail("padding word is not zero");
          if (word_position == FRAME_WORDS - 2 && cable_data != 16'h0010) fail($sformatf("closed frame status %h", cable_data));
          if (word_position == FRAME_WORDS - 1 && cable_data != {1'b0, 15'(receive_frame)}) fail($sformatf("invalid trailer %h", cable_data));
        end else if (cable_data != word_value(receive_frame, word_position)) begin
          if (cable_data == 16'd0 && word_position % 2 == 0 && interrupted.exists(receive_frame)) begin
            padding = 1'b1;
            $display("%0t: frame %0d padded from word %0d", $time, receive_frame, word_position);
          end else begin
            fail($sformatf("frame %0d word %0d is %h, expected %h", receive_frame, word_position, cable_data, word_value(receive_frame, word_position)));
          end
        end
        word_position++;
        if (word_position == FRAME_WORDS) begin
          word_position = 0;
          last_frame = receive_frame;
          frames_received++;
          if (padding) frames_padded++;
          padding = 1'b0;
        end
      end
      stop_seen <= stop_pending;
    end
  end

  // stop requests on the link
  bit stop_enable = 1'b0;

  always @(posedge lclk) begin
    if (stop_enable && $urandom_range(0, 199) == 0) stop_pending <= ~stop_pending;
    if (!stop_enable) stop_pending <= 1'b0;
  end

  // reset helpers
  task automatic reset_core(input int length_ns);
    core_pin_n = 1'b0;
    #(length_ns * 1ns);
    @(negedge cclk);
    core_pin_n = 1'b1;
  endtask

  task automatic reset_link(input int length_ns);
    link_pin_n = 1'b0;
    #(length_ns * 1ns);
    @(negedge lclk);
    link_pin_n = 1'b1;
  endtask

  // A core reset that meets a write past the frame's header, after another write when back_to_back is set: the
  // reset pin falls 50 ps before the edge that takes the write, and every
  // register without reset that reads a register the reset clears takes, bit by bit at random, either its value
  // from the sources before the reset or its value after the clear, as a capture split by the reset tree's skew.
  int splits = 0;

  task automatic reset_core_split(input int length_ns, input bit back_to_back);
    logic        old_stage_valid;
    logic [31:0] old_stage_data;
    logic        old_issue_valid;
    logic [31:0] mask;
    logic [1:0]  choice;
    logic        mixed_stage_valid;
    logic [31:0] mixed_stage_data;
    logic        mixed_issue_valid;
    do begin
      @(negedge cclk);
      #1ps;
    end while (!(write_valid && write_ready && (u_fifo.stage_valid || !back_to_back) && entry_index >= 4));
    #(core_half_ps * 1ps - 51ps);
    old_stage_valid = u_fifo.write_fire;
    old_stage_data = u_fifo.write_fire ? u_fifo.write_data : u_fifo.stage_data;
    old_issue_valid = u_fifo.stage_valid & u_fifo.core_aligned;
    core_pin_n = 1'b0;
    @(posedge cclk);
    #1ps;
    mask = $urandom(seed * 7919 + splits * 104729);
    choice = 2'($urandom());
    mixed_stage_valid = choice[0] ? old_stage_valid : u_fifo.stage_valid;
    mixed_stage_data = (old_stage_data & mask) | (u_fifo.stage_data & ~mask);
    mixed_issue_valid = choice[1] ? old_issue_valid : u_fifo.issue_valid;
    $display("%0t: core reset meets a write: stage_valid %b (%b before the reset), issue_valid %b (%b), stage_data %h (%h)",
             $time, mixed_stage_valid, old_stage_valid, mixed_issue_valid, old_issue_valid, mixed_stage_data, old_stage_data);
    force u_fifo.stage_valid = mixed_stage_valid;
    force u_fifo.stage_data = mixed_stage_data;
    force u_fifo.issue_valid = mixed_issue_valid;
    @(negedge cclk);
    release u_fifo.stage_valid;
    release u_fifo.stage_data;
    release u_fifo.issue_valid;
    splits++;
    #(length_ns * 1ns);
    @(negedge cclk);
    core_pin_n = 1'b1;
  endtask

  task automatic wait_entry_in_frame();
    int target;
    target = $urandom_range(16, FRAME_ENTRIES - 40);
    while (entry_index != target) @(posedge cclk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge lclk);
      if (write_idle && read_idle && cable_idle && !read_valid && !write_valid) quiet++;
      else quiet = 0;
    end
  endtask

  // watchdog
  initial begin
    #(20ms);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(300ns);
    core_pin_n = 1'b1;
    #($urandom_range(0, 100) * 1ns);
    link_pin_n = 1'b1;
    repeat (3) @(posedge cclk);
    if (write_ready) fail("write ready in the first cycles after reset");
    writer_enable = 1'b1;
    stop_enable = 1'b1;

    case (test_name)
      "traffic": begin
        frames_to_send = 4;
      end
      "core_reset": begin
        frames_to_send = 5;
        wait (frame_count == 2);
        wait_entry_in_frame();
        reset_core(200 + $urandom_range(0, 100));
      end
      "link_reset": begin
        frames_to_send = 5;
        wait (frame_count == 2);
        wait_entry_in_frame();
        reset_link(80 + $urandom_range(0, 100));
      end
      "link_reset_boundary": begin
        frames_to_send = 5;
        wait (last_frame == 1);
        reset_link(80);
      end
      "core_reset_split": begin
        // The cable runs slowly, so entries written before each reset are still in the FIFO. The first reset meets
        // back-to-back writes while the FIFO fills. The second comes once the link has lifted the freeze of its
        // copy and the write pointer has wrapped, so that the slots it passes hold entries not yet delivered.
        frames_to_send = 5;
        ready_percent = 20;
        wait (entry_index >= 64 + $urandom_range(0, 400));
        reset_core_split(200 + $urandom_range(0, 100), 1'b1);
        wait (!u_fifo.write_freeze && entry_index >= 1000 + $urandom_range(0, 300));
        reset_core_split(200, 1'b0);
      end
      "both_reset": begin
        frames_to_send = 5;
        wait (frame_count == 2);
        wait_entry_in_frame();
        fork
          reset_core(200);
          begin
            #($urandom_range(0, 30) * 1ns);
            reset_link(200);
          end
        join
      end
      "mixed": begin
        frames_to_send = 6;
        wait (frame_count == 2);
        wait_entry_in_frame();
        reset_link(80 + $urandom_range(0, 50));
        wait (frame_count == 3);
        wait_entry_in_frame();
        reset_core(200 + $urandom_range(0, 50));
        wait (frame_count == 5);
        wait_entry_in_frame();
        reset_link(80);
      end
      default: fail("unknown test");
    endcase

    wait (frame_count > frames_to_send);
    stop_enable = 1'b0;
    ready_percent = 100;
    wait_quiet();

    $display("opened %0d received %0d padded %0d lost reported %0d", frames_opened, frames_received, frames_padded, lost_reported);
    // a reset of both sides clears the FIFO without a count, and a core reset can drop a count not yet sent
    if (test_name == "both_reset") begin
      if (frames_received < frames_to_send - 2) fail("frames after the reset of both sides missing");
    end else if (test_name == "mixed" ? (frames_opened < frames_received + lost_reported) : (frames_opened != frames_received + lost_reported)) begin
      fail("opened frames differ from received plus lost");
    end
    if (test_name == "core_reset" && frames_padded != 1) fail("interrupted frame was not closed");
    if (test_name == "core_reset_split" && (splits != 2 || frames_padded != 2)) fail("split resets or closed frames missing");
    if (test_name == "traffic" && frames_received != frames_to_send) fail("frames missing");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
