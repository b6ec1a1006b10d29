import os
import re

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# SEQUENTIAL MODELS
# The kit's flops and latches are built on UDP tables, which Verilator does not
# read and which update in the active region, so in a zero-delay run a flop
# behind a deeper clock tree branch would already see its neighbour's new
# value. These models update with nonblocking assignments instead. The
# combinational cells come from the kit's RVT models, renamed for each flavour.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""

FLOP_QN = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK) QN <= ~D;
endmodule
"""

FLOP_Q = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @({edge} CLK) Q <= D;
endmodule
"""

# RESETN low forces QN high, SETN low forces it low, and both low give low.
FLOP_ASYNC = """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if ({open}) Q <= D;
endmodule
"""

# The enable latch is open while CLK is low, so GCLK passes whole pulses only.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(ENA or SE or CLK) if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

SEQUENTIAL = [
    (re.compile(r"^SDFH"), SCAN_FLOP, {"edge": "posedge"}),
    (re.compile(r"^SDFL"), SCAN_FLOP, {"edge": "negedge"}),
    (re.compile(r"^DFFASRHQN"), FLOP_ASYNC, {}),
    (re.compile(r"^DFFHQN"), FLOP_QN, {"edge": "posedge"}),
    (re.compile(r"^DFFLQN"), FLOP_QN, {"edge": "negedge"}),
    (re.compile(r"^DFFHQx"), FLOP_Q, {"edge": "posedge"}),
    (re.compile(r"^DFFLQx"), FLOP_Q, {"edge": "negedge"}),
    (re.compile(r"^DHL"), LATCH, {"open": "CLK"}),
    (re.compile(r"^DLL"), LATCH, {"open": "!CLK"}),
    (re.compile(r"^ICG"), CLOCK_GATE, {}),
]

# Physical-only cells: no function, no signal pins
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

SEQUENTIAL_PINS = {
    SCAN_FLOP: {"QN": "output", "D": "input", "SE": "input", "SI": "input", "CLK": "input"},
    FLOP_QN: {"QN": "output", "D": "input", "CLK": "input"},
    FLOP_Q: {"Q": "output", "D": "input", "CLK": "input"},
    FLOP_ASYNC: {"QN": "output", "D": "input", "RESETN": "input", "SETN": "input", "CLK": "input"},
    LATCH: {"Q": "output", "D": "input", "CLK": "input"},
    CLOCK_GATE: {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"},
}


class ModelError(Exception):
    pass


def default_kit_dir():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    return os.path.join(root, "build", "platform", "asap7", "verilog", "stdcell")


class Library:
    """Models and pin directions of ASAP7 cells. The kit's files are read on first use."""

    def __init__(self, kit_dir=None):
        self.kit_dir = kit_dir or default_kit_dir()
        self._kit_modules = None

    @property
    def kit_modules(self):
        if self._kit_modules is None:
            files = []
            if os.path.isdir(self.kit_dir):
                files = sorted(name for name in os.listdir(self.kit_dir)
                               if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
            if not files:
                raise ModelError(f"no ASAP7 Verilog models in {self.kit_dir} (run the platform set-up first)")
            self._kit_modules = {}
            for file_name in files:
                with open(os.path.join(self.kit_dir, file_name)) as handle:
                    text = handle.read()
                for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
                    self._kit_modules[match.group(1)] = match.group(0)
        return self._kit_modules

    def _sequential(self, base):
        for pattern, template, fields in SEQUENTIAL:
            if pattern.match(base):
                return template, fields
        return None

    def pins(self, cell):
        """Pin name to direction, or None for a cell that is not an ASAP7 cell."""
        match = CELL_NAME.match(cell)
        if not match:
            return None
        base = match.group(1)
        if PHYSICAL.match(base):
            return {}
        sequential = self._sequential(base)
        if sequential:
            return dict(SEQUENTIAL_PINS[sequential[0]])
        text = self.kit_modules.get(base)
        if text is None:
            raise ModelError(f"no model for cell {cell}")
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
            for name in names.split(","):
                directions[name.strip()] = kind
        return directions

    def model(self, cell):
        match = CELL_NAME.match(cell)
        if not match:
            raise ModelError(f"{cell} is not an ASAP7 cell name")
        base, flavour = match.groups()
        if PHYSICAL.match(base):
            return f"module {cell};\nendmodule\n"
        sequential = self._sequential(base)
        if sequential:
            template, fields = sequential
            return template.format(name=cell, **fields)
        text = self.kit_modules.get(base)
        if text is None:
            raise ModelError(f"no model for cell {cell}")
        if "altos_" in text:
            raise ModelError(f"cell {cell} is sequential and has no behavioural model here")
        # Verilator ignores the timing arcs, Icarus needs none at zero delay.
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)
        return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1) + "\n"

    def write(self, cells, path):
        """Write one model file for the given cell names, leaving an equal file untouched."""
        parts = ["`timescale 1ns/1ps\n"]
        for cell in sorted(cells):
            parts.append(self.model(cell))
        text = "\n".join(parts)
        if os.path.exists(path):
            with open(path) as handle:
                if handle.read() == text:
                    return
        with open(path, "w") as handle:
            handle.write(text)
