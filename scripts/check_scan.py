#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHAINS = {"ccp_channel": 4, "ccp_top": 20}
# placed or later; the chains are stitched after global placement
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place"]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
SPARE = "spare_"
# cells that repair and hold fixing put on a scan path
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
PROBE_CHAIN = 1

# read_liberty leaves the clock gate without a function, so its model is written here
CLOCK_GATE = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def database(level, path):
    for stage in STAGES:
        candidate = os.path.join(path, stage + ".odb")
        if os.path.isfile(candidate):
            return candidate
    fail(f"{level}: no placed database in {path} (looked for {', '.join(STAGES)})")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s ({log})")
    if result.returncode != 0:
        print(open(log).read()[-2000:])
        fail(f"{command[0]} exit {result.returncode} ({log})")
    return open(log).read()


def netlist(level, odb, out):
    script = f"{out}/{level}_write.tcl"
    path = f"{out}/{level}.v"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script], f"{out}/{level}_write.log", 600)
    return path


# structure of the chains, in an openroad -python session

def is_register(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def is_spare(inst):
    return inst.getName().startswith(SPARE)


def source_of(net, depth=0):
    """What drives a scan input, back through buffers, delay cells and the test_mode gates."""
    while depth < 64:
        depth += 1
        if net is None:
            return ("open", "")
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", ports[0])
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiple", net.getName())
        inst = drivers[0].getInst()
        master = inst.getMaster()
        pin = drivers[0].getMTerm().getName()
        if master.isBlock():
            return ("pin", f"{inst.getName()}/{pin}")
        if is_register(inst):
            return ("register" if pin == "Q" else "register_output", inst.getName())
        if master.getName() in TIES:
            return ("tie", inst.getName())
        if PASSING.fullmatch(master.getName()):
            net = inst.findITerm("A").getNet()
            continue
        # a gate with test_mode, which the top's RTL puts on every channel scan port
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        sources = [source_of(other, depth) for other in inputs]
        data = [source for source in sources if source != ("port", "test_mode")]
        if len(data) != 1 or len(sources) != 2:
            return ("cell", f"{inst.getName()}:{master.getName()}")
        return data[0]
    return ("deep", net.getName())


def trace(level, path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != level:
        print(f"trace error {path} holds no block {level}")
        sys.exit(1)

    registers = [inst for inst in block.getInsts() if is_register(inst)]
    spares = sorted((inst.getName() for inst in registers if is_spare(inst)), key=natural)
    print(f"trace registers {len(registers) - len(spares)} spares {len(spares)}")

    # every scan input names its source; a source with two loads forks the chain
    loads = {}
    spare_sources = {}
    for inst in registers:
        source = source_of(inst.findITerm("SCD").getNet())
        loads.setdefault(source, []).append(("register", inst.getName()))
        if is_spare(inst):
            spare_sources[inst.getName()] = source
    for bterm in block.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            loads.setdefault(source_of(bterm.getNet()), []).append(("port", bterm.getName()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if re.fullmatch(r"scan_in\[\d+\]", iterm.getMTerm().getName()):
                name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                loads.setdefault(source_of(iterm.getNet()), []).append(("pin", name))

    chained = set()
    in_chain = {}
    for index in range(CHAINS[level]):
        current = ("port", f"scan_in[{index}]")
        members = []
        hops = []
        end = "none"
        while True:
            following = loads.get(current, [])
            if len(following) != 1:
                end = f"{len(following)} loads on {current[1]}" if following else f"nothing after {current[1]}"
                break
            kind, name = following[0]
            if kind == "port":
                end = name
                break
            if kind == "pin":
                hops.append(name)
                current = ("pin", name.replace("scan_in", "scan_out"))
                continue
            if name in chained:
                end = f"a loop at {name}"
                break
            chained.add(name)
            members.append(name)
            if name.startswith(SPARE):
                in_chain[name] = index
            current = ("register", name)
        print(f"trace chain {index} registers {len(members)} hops {','.join(hops) or '-'} "
              f"last {members[-1] if members else '-'} end {end}")

    for name in spares:
        kind, where = spare_sources[name]
        feeds = len(loads.get(("register", name), []))
        chain = in_chain.get(name, "-")
        print(f"trace spare {name} scan_data {kind}:{where or '-'} feeds {feeds} chain {chain}")
    missing = sorted((inst.getName() for inst in registers if not is_spare(inst) and inst.getName() not in chained),
                     key=natural)
    for name in missing:
        print(f"trace unchained {name}")
    print("trace done")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_trace(text, level, log):
    """Chains, spares and unchained registers from a trace session's log."""
    found = {"chains": {}, "spares": {}, "unchained": []}
    lines = [line.split() for line in text.splitlines() if line.startswith("trace ")]
    if ["trace", "done"] not in lines:
        fail(f"{level}: the chain trace stopped ({log})")
    for words in lines:
        if words[:2] == ["trace", "registers"] and len(words) == 5:
            found["registers"], found["spare_count"] = int(words[2]), int(words[4])
        elif words[:2] == ["trace", "chain"] and len(words) >= 11 and words[9] == "end":
            found["chains"][int(words[2])] = {"registers": int(words[4]), "end": " ".join(words[10:]),
                                              "hops": [] if words[6] == "-" else words[6].split(","),
                                              "last": words[8]}
        elif words[:2] == ["trace", "spare"] and len(words) == 9:
            found["spares"][words[2]] = {"source": words[4], "feeds": int(words[6]),
                                         "chain": None if words[8] == "-" else int(words[8])}
        elif words[:2] == ["trace", "unchained"] and len(words) == 3:
            found["unchained"].append(words[2])
        elif words not in (["trace", "done"],):
            fail(f"{level}: cannot read '{' '.join(words)}' in {log}")
    if "registers" not in found or len(found["chains"]) != CHAINS[level] \
            or len(found["spares"]) != found["spare_count"]:
        fail(f"{level}: incomplete chain trace ({log})")
    return found


def structure(level, odb, out):
    log = f"{out}/{level}_trace.log"
    text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "-python",
                os.path.abspath(__file__), "--trace", level, odb], log, 1200)
    return read_trace(text, level, log)


# a spare register stitched into chain 1 of a copy of the channel's database

def splice(source, target):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    # chain 1 as the stitch left it, from scan_in[1]
    by_source = {}
    for inst in block.getInsts():
        if is_register(inst) and not is_spare(inst):
            by_source[source_of(inst.findITerm("SCD").getNet())] = inst
    chain = []
    current = ("port", f"scan_in[{PROBE_CHAIN}]")
    while current in by_source and len(chain) < 100000:
        chain.append(by_source[current])
        current = ("register", chain[-1].getName())
    if len(chain) < 4:
        print(f"splice error chain {PROBE_CHAIN} has {len(chain)} registers")
        sys.exit(1)
    before, after = chain[len(chain) // 2], chain[len(chain) // 2 + 1]

    # the spare register nearest the second one
    spares = [inst for inst in block.getInsts() if is_register(inst) and is_spare(inst)]
    if not spares:
        print("splice error the database holds no spare register")
        sys.exit(1)
    x, y = after.getLocation()
    spare = min(spares, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))

    # the spare's scan data takes the chain and its Q feeds the next register
    scan_data = spare.findITerm("SCD")
    if scan_data.getNet() is not None:
        scan_data.getNet().setDoNotTouch(False)
    spare.setDoNotTouch(False)
    chain_net = after.findITerm("SCD").getNet()
    scan_data.disconnect()
    scan_data.connect(chain_net)
    spliced = odb.dbNet_create(block, "probe_spare_scan")
    after.findITerm("SCD").disconnect()
    after.findITerm("SCD").connect(spliced)
    spare.findITerm("Q").connect(spliced)
    odb.write_db(db, target)
    print(f"splice {spare.getName()} between {before.getName()} and {after.getName()} in chain {PROBE_CHAIN} "
          f"of {len(chain)} registers")
    print("splice done")


def probe(args):
    """The check must fail on a copy of the channel with a spare register in chain 1."""
    if args.level != "ccp_channel":
        fail("the probe takes the channel")
    source = database("ccp_channel", args.channel)
    folder = os.path.join(args.out, "database")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "6_final.odb")
    text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "-python",
                os.path.abspath(__file__), "--splice", source, target], f"{args.out}/splice.log", 1200)
    match = re.search(r"^splice (\S+) between (\S+) and (\S+) in chain (\d+) of (\d+) registers$", text, re.M)
    if not match or "\nsplice done" not in text:
        fail(f"probe: no spare register spliced ({args.out}/splice.log)")
    spare = match.group(1)
    print(f"scan: probe {match.group(0)[len('splice '):]}, written to {target}")

    log = os.path.join(args.out, "check.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "ccp_channel", "--channel", folder,
                                 "--out", os.path.join(args.out, "check")], stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    for line in text.splitlines():
        print(f"scan: probe | {line}")
    reported = re.search(rf"^scan: MISS spare register {re.escape(spare)} is in chain {PROBE_CHAIN}\b", text, re.M)
    failed = re.search(r"^scan: FAIL ", text, re.M)
    if result.returncode == 0 or not failed or not reported:
        print(f"scan: probe FAIL the check did not fail on {spare} in chain {PROBE_CHAIN} (exit {result.returncode})")
        sys.exit(1)
    print(f"scan: probe PASS the check fails with {spare} in chain {PROBE_CHAIN}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--channel", required=True, help="channel results folder")
    parser.add_argument("--top", help="top results folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--probe", action="store_true",
                        help="splice a spare register into chain 1 of a copy of the channel and pass only if the "
                             "check then fails")
    args = parser.parse_args()
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    os.makedirs(args.out, exist_ok=True)
    if args.probe:
        probe(args)
        return

    # netlists and chain structure from the placed databases
    levels = ["ccp_channel"] + (["ccp_top"] if args.level == "ccp_top" else [])
    if args.level == "ccp_top" and not args.top:
        fail("the top needs --top")
    sources = []
    found = {}
    for level in levels:
        odb = database(level, args.channel if level == "ccp_channel" else args.top)
        print(f"scan: {level} database {odb}")
        sources.append(netlist(level, odb, args.out))
        found[level] = structure(level, odb, args.out)

    # spare registers stay out of every chain and every count
    misses = []
    for level in levels:
        spares = found[level]["spares"]
        print(f"scan: {level} {found[level]['registers']} scan registers, {len(spares)} spare registers counted apart")
        tied = []
        for name, spare in spares.items():
            stitched = spare["chain"] is not None or spare["feeds"] or not spare["source"].startswith("tie:")
            if spare["chain"] is not None:
                misses.append(f"{level} spare register in chain {spare['chain']}")
                print(f"scan: MISS spare register {name} is in chain {spare['chain']} of {level} "
                      f"(scan data from {spare['source']}, feeds {spare['feeds']} scan inputs)")
            elif stitched:
                misses.append(f"{level} spare register on a scan path")
                print(f"scan: MISS spare register {name} of {level} takes scan data from {spare['source']} "
                      f"and feeds {spare['feeds']} scan inputs")
            else:
                tied.append(name)
        if tied:
            print(f"scan: {level} spare registers with tied scan data, in no chain: {' '.join(tied)}")
        unchained = found[level]["unchained"]
        if unchained:
            misses.append(f"{level} registers in no chain")
            print(f"scan: MISS {level} {len(unchained)} scan registers are in no chain: "
                  f"{' '.join(unchained[:20])}{' ...' if len(unchained) > 20 else ''}")
    if found["ccp_channel"]["registers"] == 0:
        fail("the channel holds no scan registers")

    # every chain from its scan_in to its scan_out
    for level in levels:
        for index, chain in found[level]["chains"].items():
            wanted = f"scan_out[{index}]"
            if chain["end"] != wanted:
                misses.append(f"{level} chain {index} structure")
                print(f"scan: MISS {level} chain {index} does not reach {wanted}: {chain['end']}")

    # lengths from the structure: a top chain runs through its channel chains
    expected = {}
    for index, chain in found[args.level]["chains"].items():
        length = chain["registers"]
        for hop in chain["hops"]:
            inner = int(re.fullmatch(r"\S+/scan_in\[(\d+)\]", hop).group(1))
            length += found["ccp_channel"]["chains"][inner]["registers"]
        expected[index] = length
    scan_flops = found["ccp_channel"]["registers"] * (4 if args.level == "ccp_top" else 1)
    if args.level == "ccp_top":
        scan_flops += found["ccp_top"]["registers"]

    # cell models from the kit's Liberty
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    liberty = f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not os.path.isfile(liberty):
        fail(f"missing {liberty}")
    raw = f"{args.out}/cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
        f"{args.out}/cells.log", 600)
    text = re.sub(r"^module sg13g2_(slgcp_1|lgcp_1)\(.*?^endmodule\n", "", open(raw).read(), flags=re.M | re.S)
    cells = f"{args.out}/cells.v"
    with open(cells, "w") as handle:
        handle.write(text + CLOCK_GATE)

    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{sram}/{name}.v" for name in MACROS] + sorted(glob.glob(f"{sram}/*_core_behavioral_*.v"))
    bench = f"tb/{args.level}_scan_tb.sv"
    for path in models + [bench]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # shift a stream through every chain
    image = f"{args.out}/{args.level}_scan.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", f"{args.level}_scan_tb", bench, cells]
        + sources + models, f"{args.out}/{args.level}_build.log", 1200)
    cycles = max(max(expected.values()), found["ccp_channel"]["registers"]) + 256
    run(["vvp", "-n", image, f"+cycles={cycles}"], f"{args.out}/{args.level}_run.log", 3600)

    rows = []
    done = False
    for line in open(f"{args.out}/{args.level}_run.log"):
        if line.startswith("scan done"):
            done = True
        elif line.startswith("scan "):
            match = re.fullmatch(r"scan ([01xz]+) ([01]+)\s*", line)
            if not match or len(match.group(1)) != CHAINS[args.level]:
                fail(f"cannot read line '{line.strip()}'")
            rows.append((match.group(1)[::-1], match.group(2)[::-1]))
    if not done or len(rows) != cycles:
        fail(f"the testbench gave {len(rows)} of {cycles} cycles")

    # a chain of length L returns each input bit L edges later, from the first unload on
    total = 0
    for chain in range(CHAINS[args.level]):
        unloaded = "".join(row[0][chain] for row in rows)
        loaded = "".join(row[1][chain] for row in rows)
        length = next((size for size in range(cycles - 64) if unloaded[size:] == loaded[:cycles - size]), None)
        if length is None:
            misses.append(f"chain {chain} shift")
            tail = unloaded[-32:]
            print(f"scan: chain {chain:2d} MISS scan_out[{chain}] does not return the pattern of scan_in[{chain}] "
                  f"within {cycles} cycles (last bits {tail}); the chain is not stitched, broken or too long")
            continue
        total += length
        verdict = "ok" if length == expected[chain] else "MISS"
        if verdict != "ok":
            misses.append(f"chain {chain} length")
        print(f"scan: chain {chain:2d} length {length:5d} ({expected[chain]} registers on its path), "
              f"{cycles - length} bits unloaded as loaded  {verdict}")

    print(f"scan: {args.level} {total} flops in chains of {scan_flops} scan registers in the netlist, "
          f"spare registers left out")
    if total < scan_flops:
        misses.append("registers outside the shifted chains")
        print(f"scan: MISS {scan_flops - total} scan registers shift in no chain")
    elif total > scan_flops:
        misses.append("more stages than scan registers")
        print(f"scan: MISS the chains shift through {total - scan_flops} more stages than there are scan registers "
              f"outside the spare groups")
    if misses:
        fail(f"{len(misses)} misses: {', '.join(misses)}")
    print(f"scan: PASS {args.level}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["--trace"]:
        trace(*sys.argv[2:4])
    elif sys.argv[1:2] == ["--splice"]:
        splice(*sys.argv[2:4])
    else:
        main()
