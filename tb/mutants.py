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


# one row and column of one tracker, named by the instance's parameters
ROW_MASK = "(i == MUTANT_ROW ? TRACKER_DEPTH'(1) << MUTANT_COLUMN : '0)"


def tracker_cell(instance, row, column, edit):
    return [
        ("iarb_tracker.sv",
         "  parameter int TRACKER_DEPTH = 31,\n",
         "  parameter int TRACKER_DEPTH = 31,\n"
         "  parameter int MUTANT_ROW = -1,\n"
         "  parameter int MUTANT_COLUMN = -1,\n"),
        ("iarb.sv",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH)\n  ) {instance} (",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH),\n"
         f"    .MUTANT_ROW    ({row}),\n"
         f"    .MUTANT_COLUMN ({column})\n  ) {instance} ("),
        edit,
    ]


def row_ignores_column(instance, row, column):
    return tracker_cell(instance, row, column, (
        "iarb_tracker.sv",
        "kept_ready[i] = kept[i] && (waits_on[i] & ~cleared) == '0;",
        f"kept_ready[i] = kept[i] && (waits_on[i] & ~cleared & ~{ROW_MASK}) == '0;"))


def row_release_late(instance, row, column):
    return tracker_cell(instance, row, column, (
        "iarb_tracker.sv",
        "kept_ready[i] = kept[i] && (waits_on[i] & ~cleared) == '0;",
        f"kept_ready[i] = kept[i] && (waits_on[i] & (~cleared | {ROW_MASK})) == '0;"))


def row_drops_column(instance, row, column):
    return tracker_cell(instance, row, column, (
        "iarb_tracker.sv",
        "waits_on_next[i] = written[i] ? conflict : waits_on[i] & ~cleared;",
        f"waits_on_next[i] = written[i] ? conflict : waits_on[i] & ~(cleared ^ {ROW_MASK});"))


def fence_ignored(instance, entry):
    return tracker_cell(instance, entry, -1, (
        "iarb_tracker.sv",
        "|| fence || entry_fence[i]);",
        "|| fence || (entry_fence[i] && i != MUTANT_ROW));"))


def fence_reloaded(instance, entry, keep_when_written):
    value = "written[i] ? entry_fence[i] : fence" if keep_when_written else "fence"
    return tracker_cell(instance, entry, -1, (
        "iarb_tracker.sv",
        "        entry_fence[i] <= fence;\n      end\n",
        "        entry_fence[i] <= fence;\n      end\n"
        "      if (i == MUTANT_ROW) begin\n"
        f"        entry_fence[i] <= {value};\n"
        "      end\n"))


def head_slot_clock_inverted(instance, slot):
    return [
        ("iarb_class_queue.sv",
         "  parameter int TRACKER_DEPTH = 31,\n",
         "  parameter int TRACKER_DEPTH = 31,\n  parameter int MUTANT_SLOT = -1,\n"),
        ("iarb_class_queue.sv",
         "      .clk         (clk),",
         "      .clk         (i == MUTANT_SLOT ? ~clk : clk),"),
        ("iarb.sv",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH)\n  ) {instance} (",
         f"    .TRACKER_DEPTH (TRACKER_DEPTH),\n    .MUTANT_SLOT   ({slot})\n  ) {instance} ("),
    ]


# Each edit is (file, text, replacement) and must match exactly once. A register
# that is never stored starts at all ones, as in sign-off's runs, and at zero in
# the copies named start0 or stuck0.
MUTANTS = {
    # u_sync.cfg_resend inverted wherever it is read
    "cfg_resend_inverted": [
        ("iarb_sync.sv",
         "(cfg_resend | ({cfg_quiesce, cfg_starve_bound} != cfg_hold))",
         "(~cfg_resend | ({cfg_quiesce, cfg_starve_bound} != cfg_hold))"),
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

    # row 25 of u_trk0 ready while entry 4 is still valid
    "trk0_row25_ignores4": row_ignores_column("u_trk0", 25, 4),
    # row 5 of u_trk0 forgets entry 0 a cycle after it is written
    "trk0_row5_drops0": row_drops_column("u_trk0", 5, 0),
    # row 6 of u_trk3 ready a cycle late after entry 18 is released
    "trk3_row6_release18_late": row_release_late("u_trk3", 6, 18),
    # the fence bit of u_trk2 entry 28 reloaded from the port register in every cycle
    "trk2_fence28_reloaded": fence_reloaded("u_trk2", 28, False),
    # the fence bit of u_trk0 entry 14 reloaded in every cycle but the one that writes the entry
    "trk0_fence14_reloaded": fence_reloaded("u_trk0", 14, True),
    # a new request of channel 3 overlooks a fence in entry 16
    "trk3_fence16_ignored": fence_ignored("u_trk3", 16),
    # the 2,039 term of queue 3's hold-off stuck at 0
    "hold_q3_early_lost": [
        ("iarb_enqueue.sv",
         "(age[q] == 12'd2039 && advance)",
         "(age[q] == 12'd2039 && advance && q != 3)"),
    ],
    # line 33 also marked as taken when line 41 is written (bit 3 of the compare stuck at 0)
    "pool_line33_at41": [
        ("iarb_pool.sv",
         "current[i] = alloc_line == LINE_WIDTH'(i);",
         "current[i] = (i == 33 ? alloc_line & 7'h77 : alloc_line) == LINE_WIDTH'(i);"),
    ],
    # the status toggle flips in every cycle, acknowledged or not
    "status_toggle_free": [
        ("iarb_sync.sv",
         "    end else if (status_send) begin\n      status_toggle <= ~status_toggle;\n",
         "    end else begin\n      status_toggle <= ~status_toggle;\n"),
    ],
}

# Copies that change no output. The bench must pass on them, and tb/proofs.py proves each.
EQUIVALENT = {
    # slot 0 of u_q3's head buffer and slot 2 of u_q0's loaded at the falling edge
    "q3_slot0_clock_inverted": head_slot_clock_inverted("u_q3", 0),
    "q0_slot2_clock_inverted": head_slot_clock_inverted("u_q0", 2),
    # u_ing0 loads port_data also for a read that leaves the skid register
    "ing0_skid_read_data_loaded": [
        ("iarb_ingress.sv",
         "module iarb_ingress\n  import iarb_pkg::*;\n(",
         "module iarb_ingress\n  import iarb_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("iarb_ingress.sv",
         "(skid_valid ? skid_beat1 || skid_hdr[0] : beat_in)",
         "(skid_valid ? skid_beat1 || skid_hdr[0] || MUTANT : beat_in)"),
        ("iarb.sv", "  iarb_ingress u_ing0 (", "  iarb_ingress #(.MUTANT (1'b1)) u_ing0 ("),
    ],
    # slot 2 of the packer's data buffer not clocked in reset
    "pack_slot2_reset_clock_lost": [
        ("iarb_packer.sv",
         ".enable      ((store && fill == 2'(i)) || !rst_n),",
         ".enable      ((store && fill == 2'(i)) || (!rst_n && i != 2)),"),
    ],
}


def write_copy(source, folder, edits, name):
    shutil.copytree(source, folder)
    for file, text, replacement in edits:
        path = folder / file
        content = path.read_text()
        if content.count(text) != 1:
            sys.exit(f"{name}: {file} holds '{text}' {content.count(text)} times")
        path.write_text(content.replace(text, replacement))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutants.py RTL_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    if target.exists():
        shutil.rmtree(target)
    for name, edits in MUTANTS.items():
        write_copy(source, target / "caught" / name, edits, name)
        print(f"caught {name}")
    for name, edits in EQUIVALENT.items():
        write_copy(source, target / "equivalent" / name, edits, name)
        print(f"equivalent {name}")


if __name__ == "__main__":
    main()
