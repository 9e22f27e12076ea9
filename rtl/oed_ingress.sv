module oed_ingress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         sweep_active,

  input  logic         s_axis_tvalid,
  output logic         ready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [5:0]   head_nbytes,
  output logic         head_last,
  output logic         head_first,
  output logic [9:0]   head_session,
  input  logic         head_pop
);

  localparam int SLOTS       = 128;
  localparam int PREFETCH    = 3;
  localparam int SIDE_WIDTH  = 17;
  localparam int READY_LIMIT = SLOTS - 4;

  typedef logic [SIDE_WIDTH-1:0] side_t;

  function automatic logic [5:0] byte_count(input logic [31:0] keep);
    byte_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i])
        byte_count = 6'(i + 1);
    end
  endfunction

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // port registers
  logic         in_valid;
  logic         in_take;
  logic         in_clk;
  logic [255:0] in_data;
  side_t        in_side;

  assign in_take = s_axis_tvalid & ready;

  oed_clock_gate in_gate (
    .clk         (clk),
    .enable      (in_take | core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // the byte count is encoded ahead of the register, which the 380 ps input budget allows
  always_ff @(posedge in_clk) begin
    in_data <= s_axis_tdata;
    in_side <= {s_axis_tlast, byte_count(s_axis_tkeep), s_axis_tuser};
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      in_valid <= 1'b0;
    else
      in_valid <= in_take;
  end

  // buffer and prefetch state
  logic [7:0]   occupied;
  logic [6:0]   write_slot;
  logic [5:0]   even_address;
  logic [5:0]   odd_address;
  logic [6:0]   read_slot;
  logic         read_pending;
  logic         read_bank;
  side_t        read_side;
  logic         hold_valid;
  logic [255:0] hold_data;
  side_t        hold_side;
  logic [1:0]   prefetch_count;
  logic [1:0]   prefetch_read;
  logic [1:0]   prefetch_write;
  logic [PREFETCH:0] head_select;

  logic       read_ready;
  logic       prefetch_open;
  logic       head_from_port;
  logic       port_popped;
  logic       prefetch_pop;
  logic       in_to_prefetch;
  logic       in_kept;
  logic       in_to_buffer;
  logic       in_bank;
  logic       in_direct;
  logic       in_to_hold;
  logic       read_issue;
  logic [1:0] write_step;
  logic [7:0] occupied_next;
  logic [1:0] count_next;
  logic [2:0] claimed_next;

  assign port_popped  = head_pop & head_from_port;
  assign prefetch_pop = head_pop & (prefetch_count != 2'd0);

  // a beat goes to the prefetch only while nothing older waits for the macros
  assign in_to_prefetch = in_valid & prefetch_open;
  assign in_kept        = in_to_prefetch & ~port_popped;
  assign in_to_buffer   = in_valid & ~in_to_prefetch;
  assign in_bank        = write_slot[0] ^ hold_valid;

  // bank conflicts
  // a new beat that meets a read of its bank waits one cycle in the hold register.
  // the held beat then differs in bank from the next read and from the next new beat,
  // so reads never lose a cycle to writes
  assign read_issue = read_ready & ~(hold_valid & (write_slot[0] == read_slot[0]));
  assign in_direct  = in_to_buffer & ~(read_issue & (in_bank == read_slot[0]));
  assign in_to_hold = in_to_buffer & ~in_direct;

  logic hold_clk;

  oed_clock_gate hold_gate (
    .clk         (clk),
    .enable      (in_to_hold | core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
    hold_side <= in_side;
  end

  // even and odd macros
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic         even_hold;
  logic         odd_hold;
  logic         even_direct;
  logic         odd_direct;
  logic         even_read;
  logic         odd_read;

  assign even_hold   = hold_valid & ~write_slot[0];
  assign odd_hold    = hold_valid &  write_slot[0];
  assign even_direct = in_direct  & ~in_bank;
  assign odd_direct  = in_direct  &  in_bank;
  assign even_read   = read_issue & ~read_slot[0];
  assign odd_read    = read_issue &  read_slot[0];

  oed_sram_64x256 even_buffer (
    .clk        (clk),
    .enable     (even_hold | even_direct | even_read),
    .write      (even_hold | even_direct),
    .address    ((even_hold | even_direct) ? even_address : read_slot[6:1]),
    .write_data (even_hold ? hold_data : in_data),
    .read_data  (even_data)
  );

  oed_sram_64x256 odd_buffer (
    .clk        (clk),
    .enable     (odd_hold | odd_direct | odd_read),
    .write      (odd_hold | odd_direct),
    .address    ((odd_hold | odd_direct) ? odd_address : read_slot[6:1]),
    .write_data (odd_hold ? hold_data : in_data),
    .read_data  (odd_data)
  );

  // sideband store
  side_t            side_store [SLOTS];
  logic [SLOTS-1:0] write_decode;

  always_comb begin
    write_decode = '0;
    write_decode[write_slot] = 1'b1;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : side_entry
    logic side_clk;
    logic from_hold;
    logic from_port;

    // the new beat takes the slot after the held one
    assign from_hold = hold_valid & write_decode[slot];
    assign from_port = in_direct & (hold_valid ? write_decode[(slot + SLOTS - 1) % SLOTS]
                                               : write_decode[slot]);

    oed_clock_gate gate (
      .clk         (clk),
      .enable      (from_hold | from_port | core_reset),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    side_t value;

    always_ff @(posedge side_clk) begin
      value <= from_hold ? hold_side : in_side;
    end

    assign side_store[slot] = value;
  end

  logic read_clk;

  oed_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_issue | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_side <= side_store[read_slot];
    read_bank <= read_slot[0];
  end

  // buffer pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied     <= 8'd0;
      write_slot   <= 7'd0;
      even_address <= 6'd0;
      odd_address  <= 6'd0;
      read_slot    <= 7'd0;
      read_pending <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      occupied     <= occupied_next;
      write_slot   <= write_slot + {6'd0, hold_valid} + {6'd0, in_direct};
      even_address <= even_address + {5'd0, even_hold | even_direct};
      odd_address  <= odd_address + {5'd0, odd_hold | odd_direct};
      read_slot    <= read_slot + {6'd0, read_issue};
      read_pending <= read_issue;
      hold_valid   <= in_to_hold;
    end
  end

  // prefetch entries
  logic [255:0] prefetch_data [PREFETCH];
  side_t        prefetch_side [PREFETCH];
  logic [1:0]   port_entry;
  logic [255:0] arrival_data;

  assign port_entry   = read_pending ? next_entry(prefetch_write) : prefetch_write;
  assign arrival_data = read_bank ? odd_data : even_data;

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : prefetch_entry
    logic arrival_here;
    logic port_here;
    logic entry_clk;

    assign arrival_here = read_pending & (prefetch_write == 2'(entry));
    assign port_here    = in_to_prefetch & (port_entry == 2'(entry));

    oed_clock_gate gate (
      .clk         (clk),
      .enable      (arrival_here | port_here | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] data;
    side_t        side;

    always_ff @(posedge entry_clk) begin
      data <= arrival_here ? arrival_data : in_data;
      side <= arrival_here ? read_side : in_side;
    end

    assign prefetch_data[entry] = data;
    assign prefetch_side[entry] = side;
  end

  assign write_step = {1'b0, read_pending} + {1'b0, in_kept};

  // flags for the next cycle, so that the macro pins and the head see only flops
  assign occupied_next = occupied + {7'd0, in_to_buffer} - {7'd0, read_issue};
  assign count_next    = prefetch_count + write_step - {1'b0, prefetch_pop};
  assign claimed_next  = {1'b0, count_next} + {2'b00, read_issue};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_ready     <= 1'b0;
      prefetch_open  <= 1'b1;
      head_from_port <= 1'b1;
    end else begin
      read_ready     <= (occupied_next > {7'd0, in_to_hold}) & (claimed_next < 3'(PREFETCH));
      prefetch_open  <= (occupied_next == 8'd0) & (claimed_next < 3'(PREFETCH));
      head_from_port <= (occupied_next == 8'd0) & (claimed_next == 3'd0);
    end
  end

  logic [1:0] read_next;

  assign read_next = prefetch_pop ? next_entry(prefetch_read) : prefetch_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefetch_count <= 2'd0;
      prefetch_read  <= 2'd0;
      prefetch_write <= 2'd0;
      head_select    <= 4'b1000;
    end else begin
      prefetch_count <= count_next;
      prefetch_read  <= read_next;
      for (int entry = 0; entry < PREFETCH; entry++)
        head_select[entry] <= (count_next != 2'd0) & (read_next == 2'(entry));
      head_select[PREFETCH] <= count_next == 2'd0;
      case (write_step)
        2'd1:    prefetch_write <= next_entry(prefetch_write);
        2'd2:    prefetch_write <= next_entry(next_entry(prefetch_write));
        default: prefetch_write <= prefetch_write;
      endcase
    end
  end

  // head of the buffer, one-hot select between the prefetch entries and the port
  side_t head_side;
  logic  mid_segment;

  assign head_valid = ~head_select[PREFETCH] | (in_valid & head_from_port);

  always_comb begin
    head_data = head_select[PREFETCH] ? in_data : '0;
    head_side = head_select[PREFETCH] ? in_side : '0;
    for (int entry = 0; entry < PREFETCH; entry++) begin
      if (head_select[entry]) begin
        head_data = head_data | prefetch_data[entry];
        head_side = head_side | prefetch_side[entry];
      end
    end
  end

  assign head_session = head_side[9:0];
  assign head_nbytes  = head_side[15:10];
  assign head_last    = head_side[16];
  assign head_first   = ~mid_segment;

  always_ff @(posedge clk) begin
    if (core_reset)
      mid_segment <= 1'b0;
    else if (head_pop)
      mid_segment <= ~head_last;
  end

  // ready register
  always_ff @(posedge clk) begin
    if (core_reset)
      ready <= 1'b0;
    else
      ready <= ~sweep_active & (occupied < 8'(READY_LIMIT));
  end

  // consistency checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (occupied <= 8'(SLOTS));
      assert ({even_address, 1'b0} == write_slot + {6'd0, write_slot[0]});
      assert ({odd_address, 1'b1} == write_slot + {6'd0, ~write_slot[0]});
      assert (read_ready == ((occupied > {7'd0, hold_valid}) && ({1'b0, prefetch_count} + {2'b00, read_pending} < 3'(PREFETCH))));
      assert (prefetch_open == ((occupied == 8'd0) && ({1'b0, prefetch_count} + {2'b00, read_pending} < 3'(PREFETCH))));
      assert (head_from_port == ((prefetch_count == 2'd0) && (occupied == 8'd0) && !read_pending));
      assert (!(even_read && (even_hold || even_direct)));
      assert (!(odd_read && (odd_hold || odd_direct)));
      assert (!(head_pop && !head_valid));
      assert (head_select == ((prefetch_count == 2'd0) ? 4'b1000 : 4'(1 << prefetch_read)));
    end
  end

endmodule
