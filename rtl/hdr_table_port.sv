module hdr_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pixel path reads
  input  logic             pixel_read_s1,
  input  logic [2:0][7:0]  lin_address_s1,
  input  logic             curve_read_s20,
  input  logic [7:0]       curve_address_s20,

  // requests from the register block
  input  logic             request,
  input  logic             request_write,
  input  logic [1:0]       request_select,
  input  logic [7:0]       request_index,
  input  logic [31:0]      request_data,
  output logic             ack,
  output logic [31:0]      ack_data,

  // table memories: LIN0, LIN1, LIN2, OCURVE
  output logic [3:0]       memory_enable,
  output logic [3:0]       memory_write,
  output logic [3:0][7:0]  memory_address,
  output logic [31:0]      memory_write_data,
  input  logic [3:0][31:0] memory_read_data
);

  logic             pending;
  logic             command_write;
  logic [1:0]       command_select;
  logic [7:0]       command_index;
  logic [31:0]      command_data;
  logic [1:0]       read_wait;
  logic             busy;
  logic             take;
  logic [3:0]       pixel_read;
  logic [3:0][7:0]  pixel_address;
  logic [3:0]       go;
  logic             issue;
  logic             active;
  logic             port_clk;

  // pixel reads
  assign pixel_read = {curve_read_s20, {3{pixel_read_s1}}};
  assign pixel_address = {curve_address_s20, lin_address_s1};

  // one access at a time, a new request waits until the last one is acked and gone
  assign busy = pending | read_wait[0] | read_wait[1];
  assign take = request & ~ack & ~busy;

  // The clock runs while any part of the handshake is open. The ack falls on the edge after the request
  // falls, and a posted write can wait a line for a free cycle, so both stay in the enable.
  assign active = request | ack | busy;

  hdr_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_select <= '0;
      command_index <= '0;
    end else if (take) begin
      command_write <= request_write;
      command_select <= request_select;
      command_index <= request_index;
    end
  end

  // the access goes in a cycle without a pixel read of its table
  always_comb begin
    for (int table_number = 0; table_number < 4; table_number++) begin
      go[table_number] = pending & (command_select == 2'(table_number)) & ~pixel_read[table_number];
    end
  end

  assign issue = |go;

  // A write stays posted until applied, and a read not yet issued is dropped when its request falls.
  // A read already issued still finishes, and its ack falls a cycle later, while the register block is
  // still in the reset that dropped the request.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      read_wait <= '0;
      ack <= 1'b0;
    end else begin
      pending <= take | (pending & ~issue & (command_write | request));
      read_wait[0] <= issue & ~command_write;
      read_wait[1] <= read_wait[0];
      ack <= (take & request_write) | read_wait[1] | (ack & request);
    end
  end

  // write data in, read word out
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_data <= '0;
    end else if (take | read_wait[1]) begin
      command_data <= take ? request_data : memory_read_data[command_select];
    end
  end

  assign ack_data = command_data;

  // memory controls, pixel reads first
  always_comb begin
    for (int table_number = 0; table_number < 4; table_number++) begin
      memory_enable[table_number] = pixel_read[table_number] | go[table_number];
      memory_write[table_number] = go[table_number] & command_write;
      memory_address[table_number] = pixel_read[table_number] ? pixel_address[table_number] : command_index;
    end
  end

  assign memory_write_data = command_data;

endmodule
