import re

from netlist import is_constant

BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.segments = []       # (where, flop count) in shift order
        self.end = None          # scan output port reached
        self.error = None

    def add(self, where, count):
        if self.segments and self.segments[-1][0] == where:
            self.segments[-1] = (where, self.segments[-1][1] + count)
        else:
            self.segments.append((where, count))
        self.length += count


class Connectivity:
    """Nets of one module, with each net's loads and each instance's output nets."""

    def __init__(self, module, modules, library):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        for net, value in module.supplies.items():
            self.union(net, value)

        self.loads = {}
        self.outputs = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            directions = self.directions(cell, pins, modules, library)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, len(bits), offset, modules)
                    direction = directions.get(pin_bit)
                    net = self.find(bit)
                    if direction == "output":
                        self.outputs.setdefault(name, []).append(net)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.output_ports = {}
        for port in module.ports:
            if module.directions[port] == "output":
                self.output_ports.setdefault(self.find(port), []).append(port)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # keep a constant as the representative
        if is_constant(left):
            left, right = right, left
        self.parent[left] = right

    @staticmethod
    def pin_bit(cell, pin, width, offset, modules):
        if cell in modules and width > 0:
            bits = modules[cell].bits(pin)
            if len(bits) == width:
                return bits[offset]
        return pin if width == 1 else f"{pin}[{width - 1 - offset}]"

    @staticmethod
    def directions(cell, pins, modules, library):
        if cell in modules:
            return modules[cell].directions
        known = library.pins(cell)
        if known is None:
            return {}
        return known


def base_name(cell):
    return cell.split("_ASAP7_75t_")[0]


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.results = {}

    def trace(self, module_name):
        if module_name in self.results:
            return self.results[module_name]
        module = self.modules[module_name]
        nets = Connectivity(module, self.modules, self.library)
        instance_pins = {name: (cell, pins) for cell, name, pins in module.instances}
        scan_inputs = [port for port in module.ports if re.fullmatch(r"scan_in\[\d+\]", port)]
        scan_inputs.sort(key=lambda port: int(port[8:-1]))

        scan_flops = set()
        blocks = {}
        for cell, name, pins in module.instances:
            directions = nets.directions(cell, pins, self.modules, self.library)
            if "SI" in directions and "SE" in directions:
                scan_flops.add(name)
            elif cell in self.modules:
                blocks[name] = cell

        used_flops = set()
        used_block_chains = set()
        chains = []
        for port in scan_inputs:
            chain = Chain(int(port[8:-1]))
            chains.append(chain)
            net = nets.find(port)
            visited = set()
            while True:
                terminals = self.follow(nets, net)
                if len(terminals) == 0:
                    chain.error = f"net {net} after {chain.length} flops reaches no scan cell or scan output"
                    break
                if len(terminals) > 1:
                    names = ", ".join(terminal[1] for terminal in terminals[:4])
                    chain.error = f"net {net} after {chain.length} flops forks to {names}"
                    break
                kind, target, inverters, pin = terminals[0]
                chain.inversions += inverters
                if kind == "port":
                    chain.end = target
                    break
                if target in visited:
                    chain.error = f"loop at {target}"
                    break
                visited.add(target)
                cell, pins = instance_pins[target]
                if kind == "flop":
                    if target in used_flops:
                        chain.error = f"{target} is on two chains"
                        break
                    used_flops.add(target)
                    chain.add(module_name, 1)
                    output = "QN" if "QN" in pins else "Q"
                    chain.inversions += 1 if output == "QN" else 0
                    bits = pins.get(output, [])
                else:
                    inner = self.trace(cell)
                    index = int(pin[8:-1])
                    inner_chain = next((item for item in inner["chains"] if item.index == index), None)
                    if inner_chain is None or inner_chain.error or inner_chain.end is None:
                        reason = inner_chain.error if inner_chain else "no such chain"
                        chain.error = f"{target} chain {index}: {reason}"
                        break
                    if (target, index) in used_block_chains:
                        chain.error = f"{target} chain {index} is on two chains"
                        break
                    used_block_chains.add((target, index))
                    chain.add(target, inner_chain.length)
                    chain.inversions += inner_chain.inversions
                    bits = self.block_pin(self.modules[cell], pins, inner_chain.end)
                if len(bits) != 1 or is_constant(bits[0]):
                    chain.error = f"{target} has no scan output net"
                    break
                net = nets.find(bits[0])
            if chain.end is not None and chain.end != f"scan_out[{chain.index}]":
                chain.error = f"ends at {chain.end}, not scan_out[{chain.index}]"

        block_chains = sum(len(self.trace(cell)["chains"]) for cell in blocks.values())
        result = {
            "chains": chains,
            "scan_flops": len(scan_flops),
            "unchained_flops": sorted(scan_flops - used_flops),
            "block_chains": block_chains,
            "unchained_block_chains": block_chains - len(used_block_chains),
        }
        self.results[module_name] = result
        return result

    @staticmethod
    def block_pin(block, pins, port):
        name, _, rest = port.partition("[")
        bits = pins.get(name, [])
        declared = block.bits(name)
        if port in declared and len(declared) == len(bits):
            return [bits[declared.index(port)]]
        return []

    def follow(self, nets, start):
        """Scan cells and ports reached from a net through buffers and inverters."""
        terminals = []
        seen = set()
        frontier = [(start, 0)]
        while frontier:
            net, inverters = frontier.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            for port in nets.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    terminals.append(("port", port, inverters, None))
            for name, pin in nets.loads.get(net, []):
                cell = nets.cells[name]
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        terminals.append(("block", name, inverters, pin))
                    continue
                if pin == "SI":
                    terminals.append(("flop", name, inverters, pin))
                    continue
                base = base_name(cell)
                inverting = INVERTER.match(base)
                if not (inverting or BUFFER.match(base)):
                    continue
                for driven_net in nets.outputs.get(name, []):
                    frontier.append((driven_net, inverters + (1 if inverting else 0)))
        return terminals
