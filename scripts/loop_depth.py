#!/usr/bin/env python3
# Horizontal loop depth

import argparse
import collections
import fnmatch
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

LIMIT = 9
OFFSET_FLOPS = "u_path_left.u_rf.*_select*"
GRADIENT_FLOPS = "u_path_left.u_min.g_left_state.state_gradient*"
MIN_TREE = "u_path_left.u_min.*"

# Scan pins carry no function, and the chains would close loops of their own.
TEST_PINS = {"SI", "SE"}


class RegisterGraph:

    def __init__(self, netlist, connectivity, blocks):
        self.netlist = netlist
        self.register = {}
        for name, (cell, _) in netlist.instances.items():
            self.register[name] = cell in blocks or checklib.SEQUENTIAL.match(cell) is not None
        self.successors = {}
        for name in netlist.instances:
            targets = set()
            for bit in connectivity.outputs(name):
                for load, pin in self.loads(connectivity, bit):
                    if pin not in TEST_PINS:
                        targets.add(load)
            self.successors[name] = [(target, 1 if self.register[target] else 0) for target in targets]

    @staticmethod
    def loads(connectivity, bit):
        pending = [bit]
        while pending:
            bit = pending.pop()
            for load, pin in connectivity.loads.get(bit, []):
                if load == "assign":
                    pending.append(pin)
                elif load != "port":
                    yield load, pin

    def distances(self, start):
        stages = {start: 0}
        parent = {start: None}
        queue = collections.deque([start])
        settled = set()
        while queue:
            node = queue.popleft()
            if node in settled:
                continue
            settled.add(node)
            for target, weight in self.successors[node]:
                distance = stages[node] + weight
                if target == start and weight == 1:
                    continue
                if distance < stages.get(target, distance + 1):
                    stages[target] = distance
                    parent[target] = node
                    if weight:
                        queue.append(target)
                    else:
                        queue.appendleft(target)
        return stages, parent

    def registers_on(self, parent, end):
        path = []
        while end is not None:
            if self.register[end]:
                path.append(end)
            end = parent[end]
        return path[::-1]


def main(check):
    parser = argparse.ArgumentParser(description="Register stages of the left path's horizontal loop")
    parser.add_argument("netlist", nargs="?", default=str(checklib.BUILD / "1_synth.v"))
    checklib.add_build_option(parser)
    args = parser.parse_args()

    settings = checklib.flow_settings(["cell_lefs", "macro_lefs"])
    directions, blocks = checklib.lef_pins(settings["cell_lefs"] + settings["macro_lefs"])
    check.say(f"reading {args.netlist}")
    netlist = checklib.Netlist(args.netlist)
    connectivity = checklib.Connectivity(netlist, directions)
    graph = RegisterGraph(netlist, connectivity, blocks)
    check.say(f"{len(netlist.instances)} instances, {sum(graph.register.values())} registers")

    # find the loop's ends by name
    offsets = sorted(name for name in netlist.instances if fnmatch.fnmatchcase(name, OFFSET_FLOPS) and graph.register[name])
    gradients = sorted(name for name in netlist.instances if fnmatch.fnmatchcase(name, GRADIENT_FLOPS) and graph.register[name])
    check.say(f"{len(offsets)} window offset flops ({OFFSET_FLOPS}), {len(gradients)} gradient flops ({GRADIENT_FLOPS})")
    if not check.expect(offsets and gradients, "both name queries find flops"):
        return

    # shortest loop from an offset flop through a gradient flop back to itself
    back = {gradient: graph.distances(gradient) for gradient in gradients}
    best = None
    for offset in offsets:
        forward, forward_parent = graph.distances(offset)
        for gradient in gradients:
            if gradient not in forward or offset not in back[gradient][0]:
                continue
            stages = forward[gradient] + back[gradient][0][offset]
            if best is None or stages < best[0]:
                path = graph.registers_on(forward_parent, gradient) + graph.registers_on(back[gradient][1], offset)[1:]
                best = (stages, path)
    if not check.expect(best is not None, "a loop runs from the window offset through the gradient back to it"):
        return

    stages, path = best
    check.say("register stages on the shortest loop:")
    for stage, name in enumerate(path[1:], start=1):
        check.say(f"  {stage:2d}  {name}")
    check.expect(any(fnmatch.fnmatchcase(name, MIN_TREE) and name not in gradients for name in path),
                 "the loop passes the path's minimum tree")
    check.expect(stages <= LIMIT, f"horizontal loop has {stages} register stages, at most {LIMIT}")


if __name__ == "__main__":
    checklib.run("loop_depth", main)
