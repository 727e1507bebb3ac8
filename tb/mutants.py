#!/usr/bin/env python3
import pathlib
import shutil
import sys

STUCK_RING_STAGE = """
module iarb_reset_sync_stuck (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_n_sync <= 1'b0;
    end else begin
      rst_n_sync <= 1'b1;
    end
  end

endmodule
"""

TRACKER_PARAMETERS = (
    "iarb_tracker.sv",
    "  parameter int TRACKER_DEPTH = 31,\n",
    "  parameter int TRACKER_DEPTH = 31,\n"
    "  parameter int STUCK_ENTRY = -1,\n"
    "  parameter bit STUCK_VALUE = 1'b1,\n",
)

TRACKER_STORE = (
    "iarb_tracker.sv",
    "        entry_write[i] <= write;",
    "        entry_write[i] <= i == STUCK_ENTRY ? STUCK_VALUE : write;",
)


def stuck_write(instance, entry, value):
    return [
        TRACKER_PARAMETERS,
        TRACKER_STORE,
        ("iarb.sv",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH)\n  ) {instance} (",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH),\n"
         f"    .STUCK_ENTRY   ({entry}),\n"
         f"    .STUCK_VALUE   (1'b{value})\n  ) {instance} ("),
    ]


def lost_passed_reset(start):
    return [
        ("iarb_arbiter.sv",
         "  logic [7:0] passed [4];",
         f"  logic [7:0] passed [4] = '{{default: 8'h{start:02X}}};"),
        ("iarb_arbiter.sv",
         "        passed[q] <= '0;\n      end\n    end else begin",
         "        if (q != 1) passed[q] <= '0;\n      end\n    end else begin"),
    ]


# Each edit is (file, text, replacement) and must match exactly once. A register
# that is never stored starts at all ones, as in sign-off's runs, and at zero in
# the copies named start0 or stuck0.
MUTANTS = {
    # u_sync.cfg_resend inverted wherever it is read
    "cfg_resend_inverted": [
        ("iarb_sync.sv",
         "(cfg_resend | (cfg_starve_bound != cfg_hold))",
         "(~cfg_resend | (cfg_starve_bound != cfg_hold))"),
        ("iarb_sync.sv",
         "      cfg_resend <= 1'b0;\n    end\n",
         "      cfg_resend <= 1'b0;\n    end else begin\n      cfg_resend <= ~cfg_resend;\n    end\n"),
    ],
    # u_rst_ring.stage stuck at 1
    "ring_stage_stuck": [
        ("iarb.sv", "  iarb_reset_sync u_rst_ring (", "  iarb_reset_sync_stuck u_rst_ring ("),
        ("iarb_reset_sync.sv", "endmodule\n", "endmodule\n" + STUCK_RING_STAGE),
    ],
    # the hold-off terms of the two read queues stuck at 0
    "hold_reads_stuck": [
        ("iarb_enqueue.sv",
         "if (head_valid[q] && (age[q] >= 12'd2040",
         "if (q >= 2 && head_valid[q] && (age[q] >= 12'd2040"),
    ],
    # the reset of queue 1's passed-over counter lost
    "passed_reset_lost": lost_passed_reset(0xFF),
    "passed_reset_lost_start0": lost_passed_reset(0x00),
    # entry_write of one entry never stored
    "trk3_write12_stuck": stuck_write("u_trk3", 12, 1),
    "trk2_write4_stuck": stuck_write("u_trk2", 4, 1),
    "trk3_write12_stuck0": stuck_write("u_trk3", 12, 0),
    "trk2_write4_stuck0": stuck_write("u_trk2", 4, 0),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutants.py RTL_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    if target.exists():
        shutil.rmtree(target)
    for name, edits in MUTANTS.items():
        folder = target / name
        shutil.copytree(source, folder)
        for file, text, replacement in edits:
            path = folder / file
            content = path.read_text()
            if content.count(text) != 1:
                sys.exit(f"{name}: {file} holds '{text}' {content.count(text)} times")
            path.write_text(content.replace(text, replacement))
        print(name)


if __name__ == "__main__":
    main()
