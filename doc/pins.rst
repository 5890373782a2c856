.. Generated file: written by scripts/pin_table.tcl (make pin_table) from 6_final.odb; do not edit.

+-------+----------------------+-------+--------------------+------+
| Edge  | Port                 | Layer | Position (um)      | Pins |
+=======+======================+=======+====================+======+
| north | ``srs_tdata[*]``     | M5    | 237.324 to 250.188 | 128  |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tlast``        | M5    | 249.516            | 1    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tready``       | M5    | 276.780            | 1    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tuser[*]``     | M5    | 249.612 to 250.092 | 6    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tvalid``       | M5    | 276.492            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tdata[*]``    | M5    | 86.892 to 99.084   | 128  |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tlast``       | M5    | 247.116            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tready``      | M5    | 247.404            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tuser[*]``    | M5    | 242.988 to 247.692 | 6    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tvalid``      | M5    | 245.964            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_ready``        | M5    | 247.884            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_user[*]``      | M5    | 247.596 to 247.788 | 2    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_valid``        | M5    | 247.500            | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``axil_clk``         | M4    | 57.228             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``axil_rst_n``       | M4    | 61.548             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``clk``              | M4    | 74.316             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``rst_n``            | M4    | 61.260             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_araddr[*]`` | M4    | 62.028 to 74.892   | 12   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arprot[*]`` | M4    | 73.836 to 74.700   | 3    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arready``   | M4    | 64.044             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arvalid``   | M4    | 65.004             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awaddr[*]`` | M4    | 57.420 to 74.508   | 12   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awprot[*]`` | M4    | 74.028 to 74.220   | 3    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awready``   | M4    | 59.436             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awvalid``   | M4    | 59.628             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bready``    | M4    | 60.300             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bresp[*]``  | M4    | 56.556 to 60.204   | 2    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bvalid``    | M4    | 60.780             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rdata[*]``  | M4    | 5.772 to 65.292    | 32   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rready``    | M4    | 60.972             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rresp[*]``  | M4    | 56.748 to 60.108   | 2    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rvalid``    | M4    | 61.068             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wdata[*]``  | M4    | 57.324 to 74.988   | 32   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wready``    | M4    | 59.532             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wstrb[*]``  | M4    | 72.108 to 72.396   | 4    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wvalid``    | M4    | 59.724             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_en``          | M4    | 72.012             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_in[*]``       | M4    | 1.932 to 63.564    | 8    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_out[*]``      | M4    | 1.548 to 73.260    | 8    |
+-------+----------------------+-------+--------------------+------+
