#!/usr/bin/env python3
import pathlib
import shutil
import subprocess
import sys

# The kit's clock gate and macros are left out: gated registers are written as
# enabled ones, which the cell's latch makes exact, and macro outputs are free.
STUBS = """
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  assign GCLK = CLK;
endmodule

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
endmodule
"""

# A head-buffer slot is loaded from the macro at the edge after a read, and the
# slot that is loaded is never the head while the head is valid.
HEAD_SLOT = """
  // proof: no slot is loaded while it is the valid head
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    assume (proof_started || !rst_n);
    assume (!scan_en);
    assume (!pop || head_valid);
    assume (!write || room);
    if (proof_started) begin
      assert (fill <= 2'd2 && drain <= 2'd2);
      assert ({1'b0, buffered} + {2'b0, inflight} <= 3'd3);
      assert (int'(fill) == (int'(drain) + int'(buffered)) % 3);
      if (inflight)
        assert (buffered == '0 || fill != drain);
    end
  end

endmodule
"""

# port_data as it is loaded when a read that leaves the skid register loads it too
PORT_DATA = """
  // proof: port_data loaded also for reads agrees while a write's beat is held
  logic                  proof_started = 1'b0;
  logic [BEAT_WIDTH-1:0] proof_data;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
    if ((port_load && (skid_valid ? 1'b1 : beat_in)) || !rst_n) begin
      proof_data <= skid_valid ? skid_data : req_data;
    end
  end

  always_comb begin
    if (proof_started && port_valid && (port_beat1 || port_hdr[0]))
      assert (proof_data == port_data);
  end

endmodule
"""

# the channels and the enqueue, wired as in iarb.sv; the pool writes a channel's
# port_data only while that channel's port register holds a beat of a write
PORT_DATA_TOP = """
module proof_port_data
  import iarb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   req_valid,
  input  logic [4*HEADER_WIDTH-1:0]    req_hdr,
  input  logic [4*BEAT_WIDTH-1:0]      req_data,
  input  logic [3:0]                   tracker_room,
  input  logic [3:0]                   queue_room,
  input  logic                         line_ready,
  input  logic [3:0]                   head_valid,
  input  logic [4*STAMP_WIDTH-1:0]     head_stamps,
  input  logic [LINE_WIDTH-1:0]        alloc_line
);

  logic [3:0]              ready;
  logic [3:0]              port_valid;
  logic [3:0]              port_beat1;
  logic [3:0]              port_write;
  logic [3:0]              port_tc;
  logic [HEADER_WIDTH-1:0] port_hdr [4];
  logic [BEAT_WIDTH-1:0]   port_data [4];
  logic [LINE_WIDTH-1:0]   held_line [4];
  logic [STAMP_WIDTH-1:0]  head_stamp [4];
  logic [3:0]              pop;
  logic [3:0]              tracker_write;
  logic [3:0]              queue_write;
  logic [1:0]              queue_select [4];
  logic                    half0_write;
  logic [1:0]              half0_select;
  logic                    half1_write;
  logic [1:0]              half1_select;
  logic [STAMP_WIDTH-1:0]  stamp;
  logic                    started = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    iarb_ingress u_ing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .req_valid  (req_valid[c]),
      .req_ready  (ready[c]),
      .req_hdr    (req_hdr[c * HEADER_WIDTH +: HEADER_WIDTH]),
      .req_data   (req_data[c * BEAT_WIDTH +: BEAT_WIDTH]),
      .pop        (pop[c]),
      .alloc_line (alloc_line),
      .port_valid (port_valid[c]),
      .port_beat1 (port_beat1[c]),
      .port_hdr   (port_hdr[c]),
      .port_data  (port_data[c]),
      .held_line  (held_line[c])
    );
    assign port_write[c] = port_hdr[c][0];
    assign port_tc[c] = port_hdr[c][1];
    assign head_stamp[c] = head_stamps[c * STAMP_WIDTH +: STAMP_WIDTH];
  end

  iarb_enqueue u_enq (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (port_valid),
    .port_beat1    (port_beat1),
    .port_write    (port_write),
    .port_tc       (port_tc),
    .tracker_room  (tracker_room),
    .queue_room    (queue_room),
    .line_ready    (line_ready),
    .head_valid    (head_valid),
    .head_stamp    (head_stamp),
    .pop           (pop),
    .tracker_write (tracker_write),
    .queue_write   (queue_write),
    .queue_select  (queue_select),
    .half0_write   (half0_write),
    .half0_select  (half0_select),
    .half1_write   (half1_write),
    .half1_select  (half1_select),
    .stamp         (stamp)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
    if (started && half0_write)
      assert (port_valid[half0_select] && port_hdr[half0_select][0] && !port_beat1[half0_select]);
    if (started && half1_write)
      assert (port_valid[half1_select] && port_beat1[half1_select]);
  end

endmodule
"""

# slot 2 of the data buffer as it is loaded when its clock gate ignores the reset
DATA_SLOT = """
  // proof: flit_data and release_line agree when slot 2 is not loaded in reset
  logic                  proof_started = 1'b0;
  logic                  proof_stale;
  logic [511:0]          proof_data;
  logic [LINE_WIDTH-1:0] proof_line;
  logic [511:0]          proof_flit_data;
  logic [LINE_WIDTH-1:0] proof_release_line;
  logic [511:0]          proof_drain_data;
  logic [LINE_WIDTH-1:0] proof_drain_line;

  assign proof_drain_data = drain == 2'd2 ? proof_data : drain_data;
  assign proof_drain_line = drain == 2'd2 ? proof_line : drain_line;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
    if (store && fill == 2'd2) begin
      proof_data <= read_data;
      proof_line <= inflight_line;
    end
    if (out_load || !rst_n) begin
      proof_flit_data <= owed == '0 ? header_data : bypass ? read_data : proof_drain_data;
      proof_release_line <= bypass ? inflight_line : proof_drain_line;
    end
    proof_stale <= !(store && fill == 2'd2) && (proof_stale || !rst_n);
  end

  always_comb begin
    assume (!scan_en);
    if (!proof_started) begin
      assume (!rst_n && !proof_stale);
      assume (proof_data == g_buffer[2].data && proof_line == g_buffer[2].line);
      assume (proof_flit_data == flit_data && proof_release_line == release_line);
    end else begin
      assert (fill <= 2'd2 && drain <= 2'd2);
      assert ({1'b0, buffered} + {2'b0, inflight} <= 3'd3);
      assert (int'(fill) == (int'(drain) + int'(buffered)) % 3);
      if (!proof_stale)
        assert (proof_data == g_buffer[2].data && proof_line == g_buffer[2].line);
      else
        assert ((2 - int'(drain) + 3) % 3 >= int'(buffered));
      assert (proof_flit_data == flit_data);
      assert (proof_release_line == release_line);
    end
  end

endmodule
"""

# Each proof: RTL files, edits (file, text, replacement) that must match once,
# extra sources, top module, and one more edit that breaks it, which must fail.
PROOFS = {
    "head_slot_load": {
        "files": ["iarb_pkg.sv", "iarb_clock_gate.sv", "iarb_regfile_64x64.sv", "iarb_class_queue.sv"],
        "edits": [("iarb_class_queue.sv", "\nendmodule\n", HEAD_SLOT)],
        "extra": {},
        "top": "iarb_class_queue",
        "broken": ("iarb_class_queue.sv", "assert (buffered == '0 || fill != drain);",
                   "assert (fill != drain);"),
    },
    "port_data_load": {
        "files": ["iarb_pkg.sv", "iarb_clock_gate.sv", "iarb_ingress.sv", "iarb_enqueue.sv"],
        "edits": [
            ("iarb_ingress.sv", "always_ff @(posedge port_hdr_clk) begin",
             "always_ff @(posedge clk) if (port_hdr_load || !rst_n) begin"),
            ("iarb_ingress.sv", "always_ff @(posedge port_data_clk) begin",
             "always_ff @(posedge clk) if (port_data_load || !rst_n) begin"),
            ("iarb_ingress.sv", "always_ff @(posedge skid_hdr_clk) begin",
             "always_ff @(posedge clk) if (skid_hdr_load || !rst_n) begin"),
            ("iarb_ingress.sv", "always_ff @(posedge skid_data_clk) begin",
             "always_ff @(posedge clk) if (skid_data_load || !rst_n) begin"),
            ("iarb_ingress.sv", "\nendmodule\n", PORT_DATA),
        ],
        "extra": {"proof_port_data.sv": PORT_DATA_TOP},
        "top": "proof_port_data",
        "broken": ("iarb_ingress.sv", "if ((port_load && (skid_valid ? 1'b1 : beat_in)) || !rst_n) begin",
                   "if (port_load || take || !rst_n) begin"),
    },
    "data_slot_reset": {
        "files": ["iarb_pkg.sv", "iarb_clock_gate.sv", "iarb_packer.sv"],
        "edits": [
            ("iarb_packer.sv", "always_ff @(posedge entry_clk) begin",
             "always_ff @(posedge clk) if ((store && fill == 2'(i)) || !rst_n) begin"),
            ("iarb_packer.sv", "always_ff @(posedge out_clk) begin",
             "always_ff @(posedge clk) if (out_load || !rst_n) begin"),
            ("iarb_packer.sv", "always_ff @(posedge slot_clk) begin",
             "always_ff @(posedge clk) if ((grant_valid && (header_load ? !merge && s == 0 : "
             "open_count == 3'(s))) || !rst_n) begin"),
            ("iarb_packer.sv", "\nendmodule\n", DATA_SLOT),
        ],
        "extra": {},
        "top": "iarb_packer",
        "broken": ("iarb_packer.sv", "if (store && fill == 2'd2) begin\n      proof_data",
                   "if (store && fill == 2'd1) begin\n      proof_data"),
    },
}

SBY = """[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang --single-unit {sources}
prep -top {top}
setundef -undriven -anyseq

[files]
{files}
"""


def build(name, proof, rtl, folder, broken):
    folder.mkdir(parents=True)
    sources = list(proof["files"]) + ["stubs.sv"] + list(proof["extra"])
    for file in proof["files"]:
        shutil.copy(rtl / file, folder / file)
    for file, text, replacement in proof["edits"] + ([proof["broken"]] if broken else []):
        path = folder / file
        content = path.read_text()
        if content.count(text) != 1:
            sys.exit(f"{name}: {file} holds '{text}' {content.count(text)} times")
        path.write_text(content.replace(text, replacement))
    (folder / "stubs.sv").write_text(STUBS)
    for file, text in proof["extra"].items():
        (folder / file).write_text(text)
    (folder / f"{name}.sby").write_text(SBY.format(
        sources=" ".join(sources), top=proof["top"], files="\n".join(sources)))


def prove(name, proof, rtl, folder, broken):
    if folder.exists():
        shutil.rmtree(folder)
    build(name, proof, rtl, folder, broken)
    run = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "sby.log").write_text(run.stdout)
    if run.returncode == 0 and "DONE (PASS" in run.stdout:
        return "pass"
    if "DONE (FAIL" in run.stdout:
        return "fail"
    return "error"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: proofs.py RTL_DIR OUT_DIR [PROOF...]")
    rtl = pathlib.Path(sys.argv[1]).resolve()
    out = pathlib.Path(sys.argv[2]).resolve()
    failed = False
    for name in sys.argv[3:] or list(PROOFS):
        proof = PROOFS[name]
        verdict = prove(name, proof, rtl, out / name, False)
        broken = prove(name, proof, rtl, out / f"{name}_broken", True)
        if verdict == "pass" and broken == "fail":
            print(f"PROVED {name}, and its broken copy fails")
        else:
            print(f"FAIL {name}: proof {verdict}, broken copy {broken}, see {out / name}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
