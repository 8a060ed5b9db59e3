`timescale 1ns / 1ps

module word_map_top;

  etretat_hdr_tb bench ();

  word_map_monitor monitor ();

endmodule
