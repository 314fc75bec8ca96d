import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins  # pin name -> net name


class Netlist:
    def __init__(self, path, top=None):
        self.ports = {}  # port name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.instances = {}
        self.connections = defaultdict(list)  # net -> [(instance, pin)]
        self.top = None
        self._read(path, top)

    def _read(self, path, top):
        text = COMMENT.sub(" ", open(path).read())
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module":
                name = plain(tokens[position + 1])
                end = tokens.index("endmodule", position)
                if top is None or name == top:
                    self.top = name
                    self._module(tokens[position + 2:end])
                    found = True
                    break
                position = end
            position += 1
        if not found:
            raise NetlistError(f"no module {top or ''} in {path}".replace("  ", " "))

    def _module(self, tokens):
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise NetlistError("the module ends inside a statement")
        header = statements.pop(0)
        self.port_order = [plain(t) for t in header if t not in "(),"]
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self._declaration(statement)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                raise NetlistError(f"assign statements are not read: {' '.join(statement[:8])}")
            else:
                self._instance(statement)

    def _declaration(self, statement):
        direction = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in rest:
            if name != ",":
                self.ports[plain(name)] = (direction, msb, lsb)

    def _instance(self, statement):
        if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unread statement: {' '.join(statement[:8])}")
        master, name = statement[0], plain(statement[1])
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"instance {name}: connections by position are not read")
            pin = body[position + 1]
            close = body.index(")", position + 3)
            net = "".join(plain(t) for t in body[position + 3:close])
            if net:
                pins[pin] = net
                self.connections[net].append((name, pin))
            position = close + 1
        self.instances[name] = Instance(master, name, pins)

    def port_bits(self, direction=None):
        bits = []
        for port in self.port_order:
            kind, msb, lsb = self.ports[port]
            if direction and kind != direction:
                continue
            if msb is None:
                bits.append(port)
            else:
                step = -1 if msb >= lsb else 1
                bits += [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
        return bits
