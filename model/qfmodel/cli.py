import argparse
import json
import os
import sys

from qfmodel import link
from qfmodel.check import check_frames
from qfmodel.datagram import describe_header
from qfmodel.scenario import ScenarioError, Task, load_scenario, write_case


def command_expect(args):
    with open(args.task) as handle:
        spec = json.load(handle)
    spec = {key: value for key, value in spec.items() if not key.startswith("input")}
    with open(args.input, "rb") as handle:
        data = handle.read()
    task = Task(0, spec, data, columnar_mode=args.columnar)
    out = sys.stdout if args.out == "-" else open(args.out, "w")
    for line in task.expect_lines():
        out.write(line + "\n")
    if out is not sys.stdout:
        out.close()
    log = sys.stderr if args.out == "-" else sys.stdout
    log.write("%s code %d, %d rows seen, %d matched, %d datagrams\n"
              % (task.state, task.code, task.result.rows_seen if task.result else 0,
                 task.result.rows_matched if task.result else 0, len(task.payloads)))
    if args.verbose:
        for payload in task.payloads:
            log.write("  %s\n" % describe_header(payload))
    return 0


def command_case(args):
    tasks = load_scenario(args.scenario)
    summary = write_case(tasks, args.outdir)
    for entry in summary["tasks"]:
        print("%-12s link %d lane %d tag %s port %d %-8s %-8s code %2d datagrams %d"
              % (entry["name"], entry["link"], entry["lane"], entry["tag"], entry["port"],
                 entry["format"], entry["state"], entry["code"], entry["datagrams"]))
    return 0


def command_check_frames(args):
    for path in (args.capture, args.expect):
        if not os.path.isfile(path):
            print("check-frames FAIL: %s does not exist" % path)
            return 2
    passed = check_frames(args.capture, args.expect, sys.stdout, not args.no_ip_id, not args.no_source)
    return 0 if passed else 1


def command_words(args):
    # frames file to link words, sequence numbers from 0 in one epoch
    seq = args.seq
    with open(args.frames) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            payload = b"" if parts[3] == "-" else bytes.fromhex(parts[3])
            words = link.frame_words(int(parts[0]), int(parts[1]), int(parts[2], 16),
                                     seq, args.epoch, payload)
            print(" ".join("%08x" % word for word in words))
            seq = (seq + 1) & 0xFFFF
    return 0


def command_retmsg(args):
    if args.decode:
        fields = link.decode_return(int(args.decode, 16))
        print(" ".join("%s=%s" % (key, value) for key, value in fields.items()))
        return 0 if fields["ok"] else 1
    message = link.encode_return(args.epoch, args.ack, args.nak, args.link_state, args.lane,
                                 args.units, int(args.tag, 16), args.lane_state, args.cause)
    print("%024x" % message)
    return 0


def parser():
    top = argparse.ArgumentParser(prog="qfmodel")
    commands = top.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("expect", help="expected datagrams of one task")
    sub.add_argument("task", help="task JSON, scenario task schema")
    sub.add_argument("input", help="task data file")
    sub.add_argument("out", help="output file, - for stdout")
    sub.add_argument("--columnar", choices=("full", "stub"), default="full")
    sub.add_argument("-v", "--verbose", action="store_true")
    sub.set_defaults(run=command_expect)

    sub = commands.add_parser("case", help="case files for the testbench")
    sub.add_argument("scenario")
    sub.add_argument("outdir")
    sub.set_defaults(run=command_case)

    sub = commands.add_parser("check-frames", help="check captured frames")
    sub.add_argument("capture")
    sub.add_argument("expect")
    sub.add_argument("--no-ip-id", action="store_true",
                     help="do not check the per-port IPv4 identification sequence")
    sub.add_argument("--no-source", action="store_true",
                     help="do not check the source MAC and IP, for a case that changes them")
    sub.set_defaults(run=command_check_frames)

    sub = commands.add_parser("words", help="link words of a frames file")
    sub.add_argument("frames")
    sub.add_argument("--epoch", type=int, default=0)
    sub.add_argument("--seq", type=int, default=0)
    sub.set_defaults(run=command_words)

    sub = commands.add_parser("retmsg", help="encode or decode a return-pair message")
    sub.add_argument("--decode", metavar="HEX")
    for name in ("epoch", "ack", "nak", "link-state", "lane", "units", "lane-state", "cause"):
        sub.add_argument("--" + name, type=int, default=0)
    sub.add_argument("--tag", default="0")
    sub.set_defaults(run=command_retmsg)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        return args.run(args)
    except (ScenarioError, OSError, ValueError, KeyError) as error:
        print("qfmodel %s: %s" % (args.command, error), file=sys.stderr)
        return 2
