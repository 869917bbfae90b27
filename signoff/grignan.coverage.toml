# ---------------------------------------------------------------------------
# grignan.coverage.toml  Coverage exclusions of the grignan block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Bank engine
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "grignan_bank"
text   = ["assign mss_limit = (mss == '0) ? 14'd1 : mss;"]
reason = "The register block already turns an MSS of zero into one before it reaches the banks, so the bank's own guard never sees zero in this design."

# ---------------------------------------------------------------------------
# Calendar
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "grignan_calendar"
text   = ["if (pending_count == 2'd1) begin"]
reason = "A take needs a read-ahead queue that is not full and a read-ahead issue needs one that is not empty, so a take and an issue in the same cycle always find exactly one slot queued."

[[coverage.exclude]]
module = "grignan_calendar"
text   = ["end else if (moved) begin"]
reason = "A pop-buffer word is clocked through a gate that opens only for a reset, a returned word or a move. The path with none of them is taken only while scan_en holds the gate open in scan shift, which the testbench does not simulate."

# ---------------------------------------------------------------------------
# Estimator
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "grignan_estimator"
text   = [
  "if (carry_q[1].older[DONE_BW + 1 - 1]) begin",
  "if (carry_q[1].older[DONE_PACING + 1 - 1]) begin",
  "if (carry_q[3].older[DONE_BW + 1 - 3]) begin",
  "if (carry_q[3].older[DONE_PACING + 1 - 3]) begin",
  "if (carry_q[5].older[DONE_PACING + 1 - 5]) begin",
]
reason = "A bank reads ACKs only on its own cycle parity, and banks that share an estimator differ in the request key, so two requests of one connection always arrive an even number of cycles apart. Forwarding from a request an odd number of cycles older is never used in grignan."

[[coverage.exclude]]
module = "grignan_estimator"
text   = ["s1_state.round == 2'd3 ? 2'd0"]
reason = "The state word is written only by the sweep, as zero, and by the estimator, which never writes round 3. Only a BIST pattern can leave a 3, and a core reset must follow a BIST run before traffic."
