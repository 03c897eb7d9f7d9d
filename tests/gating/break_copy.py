#!/usr/bin/env python3
"""Broken copies of the gated revision, on which the gating checks must fail."""

import shutil
import sys
from pathlib import Path

# Each break: file, text replaced, replacement
BREAKS = {
    # The CRC check register loads with buf_wr_valid, one cycle after read_valid
    "flit-late": (
        "rtl/link_receive.sv",
        "      .enable      (read_valid),\n",
        "      .enable      (buf_wr_valid),\n",
    ),
    # The FIFO read word loads with read_valid, one cycle behind read_load
    "read-late": (
        "rtl/rx_fifo.sv",
        "    if (read_load) begin\n      rd_word <= entry_word[read_index];\n",
        "    if (read_valid) begin\n      rd_word <= entry_word[read_index];\n",
    ),
    # The write code loads with write_valid, one cycle after wr_valid
    "code-late": (
        "rtl/flit_buffer.sv",
        "        .enable      (wr_valid),\n",
        "        .enable      (write_valid),\n",
    ),
    # The bypass marks its word valid by the write flit's valid bit of the cycle before
    "bypass-late": (
        "rtl/flit_buffer.sv",
        "      xb_valid <= read_hit | (read_bypass & wr_valid);\n",
        "      xb_valid <= read_hit | (read_bypass & write_valid);\n",
    ),
    # Each entry's gate opens for the write after its own
    "entry-ahead": (
        "rtl/rx_fifo.sv",
        "assign entry_load[e] = rx_rst_n & wr_valid & (write_index == 3'(e));\n",
        "assign entry_load[e] = rx_rst_n & wr_valid & (write_index_next == 3'(e));\n",
    ),
    # The write code gates' test enable is tied high, so each gate is always open
    "gate-open": (
        "rtl/flit_buffer.sv",
        "        .test_enable (scan_en),\n",
        "        .test_enable (1'b1),\n",
    ),
    # aligned loses its reset, so read_valid, the CRC check register's enable, starts unknown
    "aligned-unreset": (
        "rtl/rx_fifo.sv",
        "    if (!core_rst_n || !rx_rst_core_n || start) begin\n      aligned <= 1'b0;\n      locked <= 1'b0;\n",
        "    if (!core_rst_n || !rx_rst_core_n || start) begin\n      locked <= 1'b0;\n",
    ),
    # The local port's buffer leaves its gates' test enable open
    "scan-open": (
        "rtl/local_port.sv",
        "    .scan_en   (scan_en),\n    .clear     (sched_start),\n",
        "    .scan_en   (),\n    .clear     (sched_start),\n",
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in BREAKS:
        print(f"usage: break_copy.py {{{'|'.join(BREAKS)}}} SOURCE_FOLDER COPY_FOLDER")
        return 1
    name, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    file, old, new = BREAKS[name]

    # Copy the sources, leaving out any build folder inside
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("build"))

    # Replace the text, which must occur once
    path = copy / file
    text = path.read_text()
    if text.count(old) != 1:
        print(f"FAIL: the text to break occurs {text.count(old)} times in {path}, not once")
        return 1
    path.write_text(text.replace(old, new))
    print(f"{name}: {file} changed in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
