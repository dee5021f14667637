// Shared constants

package qpd_pkg;

    localparam int LANE_LAT = 10;
    localparam int EST_LAT = 16;
    localparam int MAX_W = 256;

endpackage
