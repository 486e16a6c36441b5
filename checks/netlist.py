import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [match.lstrip("\\") if match.startswith("\\") else match for match in TOKEN.findall(text)]


def port_directions(path):
    """Direction of every port of every module in a Verilog file."""
    directions = {}
    module = None
    words = tokens(path)
    for index, word in enumerate(words):
        if word == "module":
            module = words[index + 1]
            directions[module] = {}
        elif word in ("input", "output", "inout") and module:
            position = index + 1
            if words[position] == "[":
                position = words.index("]", position) + 1
            while position < len(words) and words[position] not in (";", ")"):
                if words[position] not in (",", "wire", "reg", "logic") and words[position] not in ("input", "output", "inout"):
                    directions[module][words[position]] = word
                if words[position] in ("input", "output", "inout"):
                    break
                position += 1
    return directions


class Netlist:
    def __init__(self, path, top):
        self.buses = {}
        self.instances = {}
        self.assigns = {}
        words = tokens(path)
        start = None
        for index in range(len(words) - 1):
            if words[index] == "module" and words[index + 1] == top:
                start = index
                break
        if start is None:
            raise ValueError(f"module {top} not found in {path}")
        position = words.index(";", start) + 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                declaration = words[position + 1:end]
                if declaration and declaration[0] == "[":
                    high, low = int(declaration[1]), int(declaration[3])
                    for name in declaration[5:]:
                        if name != ",":
                            self.buses[name] = (high, low)
                position = end + 1
            elif word == "assign":
                end = words.index(";", position)
                equals = words.index("=", position)
                targets = self._bits(words[position + 1:equals])
                sources = self._bits(words[equals + 1:end])
                if len(targets) == len(sources):
                    self.assigns.update(zip(targets, sources))
                position = end + 1
            else:
                cell, name = words[position], words[position + 1]
                position += 2
                if words[position] == "#":
                    raise ValueError(f"parameterized instance {name} is not expected in a netlist")
                end = self._matching(words, position)
                self.instances[name] = (cell, self._pins(words[position + 1:end]))
                position = end + 2
        self.drivers = {}

    @staticmethod
    def _matching(words, position):
        depth = 0
        for index in range(position, len(words)):
            if words[index] == "(":
                depth += 1
            elif words[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise ValueError("unbalanced parentheses")

    def _bits(self, expression):
        """Nets of an expression, most significant first."""
        bits = []
        index = 0
        while index < len(expression):
            word = expression[index]
            if word in ("{", "}", ","):
                index += 1
            elif "'" in word:
                base = word.split("'")[1][0].lower()
                digits = word.split("'")[1][1:].replace("_", "")
                width = int(word.split("'")[0])
                value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                bits.extend(f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
                index += 1
            elif index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{word}[{expression[index + 2]}]")
                    index += 4
            elif word in self.buses:
                high, low = self.buses[word]
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            else:
                bits.append(word)
                index += 1
        return bits

    def _pins(self, words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                end = self._matching(words, index + 2)
                nets = self._bits(words[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        return pins

    def index_drivers(self, directions):
        for name, (cell, pins) in self.instances.items():
            ports = directions.get(cell, {})
            for pin, net in pins.items():
                if ports.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (name, pin)
