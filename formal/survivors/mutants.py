#!/usr/bin/env python3
"""Copies of the RTL that each carry one surviving mutant of the sign-off's draw, for the proofs from reset."""

import argparse
import pathlib
import shutil

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (file, [(text, replacement)]); each text must occur exactly once
MUTANTS = {
    # top 4, in_valid of the receive pin register without its reset
    "top4": ("hub_pipe_rx.sv", [
        ("      in_valid <= 1'b0;\n", ""),
        ("      in_valid <= pipe_rx_valid;\n", ""),
        ("  // word classes\n", "  always_ff @(posedge pclk) begin\n    in_valid <= pipe_rx_valid;\n  end\n\n  // word classes\n"),
    ]),
    # the same with in_data and in_k unreset too, which the proof must reject
    "top4_control": ("hub_pipe_rx.sv", [
        ("      in_data <= '0;\n      in_k <= '0;\n      in_valid <= 1'b0;\n", ""),
        ("      in_data <= pipe_rx_data;\n      in_k <= pipe_rx_datak;\n      in_valid <= pipe_rx_valid;\n", ""),
        ("  // word classes\n", "  always_ff @(posedge pclk) begin\n    in_data <= pipe_rx_data;\n    in_k <= pipe_rx_datak;\n"
                                "    in_valid <= pipe_rx_valid;\n  end\n\n  // word classes\n"),
    ]),
    # top 94, done_visible stuck at 1 in settled
    "top94": ("hub_link_pclk.sv", [
        ("(done_visible && !done_void && seq_done == ack_limit)", "(1'b1 && !done_void && seq_done == ack_limit)"),
    ]),
    # top 106, the youngest of four held entries counts only when voided
    "top106": ("hub_link_core.sv", [
        ("payload_q[done_abs[1:0] + 2'(k)] && !void_q[done_abs[1:0] + 2'(k)]",
         "payload_q[done_abs[1:0] + 2'(k)] && (k == 3 ? void_q[done_abs[1:0] + 2'(k)] : !void_q[done_abs[1:0] + 2'(k)])"),
    ]),
    # partition 21, ack_limit takes the replay number in every cycle of the wait for the go
    "port21": ("hub_link_pclk.sv", [
        ("        T_WAIT: begin\n          if (go_sync != go_seen) begin\n",
         "        T_WAIT: begin\n          ack_limit <= replay_seq;\n          if (go_sync != go_seen) begin\n"),
    ]),
    # partition 109, replay_wait cleared in every idle cycle without a request, and kept with one
    "port109": ("hub_link_core.sv", [
        ("          if (link_live && replay_sync != replay_seen) begin\n            replay_seen <= replay_sync;\n"
         "            replay_wait <= '0;\n",
         "          if (!(link_live && replay_sync != replay_seen)) begin\n            replay_wait <= '0;\n          end\n"
         "          if (link_live && replay_sync != replay_seen) begin\n            replay_seen <= replay_sync;\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for one RTL copy per mutant, outside the repository")
    parser.add_argument("names", nargs="*", help="mutants to write, all by default")
    parser.add_argument("--rename", metavar="SUFFIX",
                        help="append SUFFIX to the name of the mutated module, so that a miter can hold both")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    for name in args.names or MUTANTS:
        file, edits = MUTANTS[name]
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", folder)
        text = (folder / file).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"{name}: {file} holds the text to change {text.count(old)} times, not once")
        for old, new in edits:
            text = text.replace(old, new)
        if args.rename:
            module = "module " + file.removesuffix(".sv")
            if text.count(module + "\n") != 1:
                raise SystemExit(f"{name}: {file} does not declare {module} once")
            text = text.replace(module + "\n", module + args.rename + "\n")
        (folder / file).write_text(text)
        print(f"{name}: {folder / file}")


if __name__ == "__main__":
    main()
