module voq_buffer #(
    parameter int NUM_QUEUES = 30
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_active,
    input  logic         enable,
    input  logic         scan_en,
    input  logic         line_valid,
    input  logic         line_sop,
    input  logic [255:0] line_data,
    output logic         line_ready,
    output logic         fab_valid,
    output logic         fab_sop,
    output logic [255:0] fab_data,
    input  logic         deq_valid,
    input  logic [5:0]   deq_queue,
    output logic         arrival_valid,
    output logic [5:0]   arrival_queue,
    output logic         relink_valid,
    output logic [5:0]   relink_queue,
    output logic [8:0]   free_count,
    output logic         free_ready,
    output logic         cell_in,
    output logic         cell_out,
    output logic         beat_dropped,
    output logic         header_dropped
);

    logic                  header_taken;
    logic                  header_write;
    logic                  second_write;
    logic [255:0]          header_data;
    logic [255:0]          second_data;
    logic [7:0]            header_buffer;
    logic [NUM_QUEUES-1:0] arrival_rest;
    logic [7:0]            free_buffer;
    logic                  release_buffer;
    logic                  lookup_valid;
    logic [7:0]            lookup_pointer;
    logic                  fetch_valid;
    logic [7:0]            fetch_pointer;
    logic                  bank0_chip_enable;
    logic                  bank0_write_enable;
    logic [7:0]            bank0_address;
    logic [255:0]          bank0_read_data;
    logic                  bank1_chip_enable;
    logic                  bank1_write_enable;
    logic [7:0]            bank1_address;
    logic [255:0]          bank1_read_data;

    voq_ingress #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_ingress (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_active   (port_active),
        .enable        (enable),
        .scan_en       (scan_en),
        .line_valid    (line_valid),
        .line_sop      (line_sop),
        .line_data     (line_data),
        .line_ready    (line_ready),
        .built         (free_ready),
        .free_buffer   (free_buffer),
        .release_buffer(release_buffer),
        .header_taken  (header_taken),
        .header_write  (header_write),
        .second_write  (second_write),
        .header_data   (header_data),
        .second_data   (second_data),
        .header_buffer (header_buffer),
        .cell_in       (cell_in),
        .arrival_valid (arrival_valid),
        .arrival_queue (arrival_queue),
        .arrival_rest  (arrival_rest),
        .free_count    (free_count),
        .beat_dropped  (beat_dropped),
        .header_dropped(header_dropped)
    );

    voq_queue_mgr #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_queue_mgr (
        .clk           (clk),
        .rst_n         (rst_n),
        .deq_valid     (deq_valid),
        .deq_queue     (deq_queue),
        .header_taken  (header_taken),
        .cell_in       (cell_in),
        .arrival_valid (arrival_valid),
        .arrival_queue (arrival_queue),
        .arrival_rest  (arrival_rest),
        .arrival_buffer(header_buffer),
        .free_buffer   (free_buffer),
        .built         (free_ready),
        .lookup_valid  (lookup_valid),
        .lookup_pointer(lookup_pointer),
        .fetch_valid   (fetch_valid),
        .fetch_pointer (fetch_pointer),
        .relink_valid  (relink_valid),
        .relink_queue  (relink_queue),
        .release_buffer(release_buffer)
    );

    voq_cell_reader u_cell_reader (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .first_read          (lookup_valid),
        .first_read_address  (lookup_pointer),
        .second_read         (fetch_valid),
        .second_read_address (fetch_pointer),
        .first_write         (header_write),
        .first_write_address (free_buffer),
        .second_write        (second_write),
        .second_write_address(header_buffer),
        .bank0_chip_enable   (bank0_chip_enable),
        .bank0_write_enable  (bank0_write_enable),
        .bank0_address       (bank0_address),
        .bank1_chip_enable   (bank1_chip_enable),
        .bank1_write_enable  (bank1_write_enable),
        .bank1_address       (bank1_address),
        .bank0_read_data     (bank0_read_data),
        .bank1_read_data     (bank1_read_data),
        .fab_valid           (fab_valid),
        .fab_sop             (fab_sop),
        .fab_data            (fab_data)
    );

    assign cell_out = fab_sop;

    voq_data_ram u_bank0 (
        .clk         (clk),
        .chip_enable (bank0_chip_enable),
        .write_enable(bank0_write_enable),
        .address     (bank0_address),
        .write_data  (header_data),
        .read_data   (bank0_read_data)
    );

    voq_data_ram u_bank1 (
        .clk         (clk),
        .chip_enable (bank1_chip_enable),
        .write_enable(bank1_write_enable),
        .address     (bank1_address),
        .write_data  (second_data),
        .read_data   (bank1_read_data)
    );

endmodule
