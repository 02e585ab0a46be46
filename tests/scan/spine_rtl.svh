`define SPINE_RTL
