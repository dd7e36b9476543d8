import collections
import re

OUTPUTS = {"X", "Y", "Q", "L_LO", "L_HI"}


class Def:
    """Components and nets of a DEF as items that can be edited, with the rest of the text kept as it is."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.parts = []
        self.components = {}
        self.nets = {}
        position = 0
        for section in ("COMPONENTS", "NETS"):
            match = re.compile(rf"^{section} \d+ ;\n(.*?)^END {section}", re.S | re.M).search(text, position)
            if not match:
                raise SystemExit(f"{path}: no {section} section")
            self.parts.append(text[position:match.start()])
            items = [item.strip() for item in match.group(1).split(";") if item.strip()]
            if section == "COMPONENTS":
                for item in items:
                    self.components[item.split()[1]] = item
            else:
                for item in items:
                    head, plus, properties = item.partition("+")
                    connections = [list(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", head)]
                    self.nets[head.split()[1]] = [connections, plus + properties]
            position = match.end()
        self.parts.append(text[position:])
        self.pins_of = collections.defaultdict(dict)
        for net, (connections, properties) in self.nets.items():
            for instance, pin in connections:
                self.pins_of[instance][pin] = net

    def master(self, name):
        return self.components[name].split()[2] if name in self.components else ""

    def origin(self, name):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", self.components[name])
        return (float(match.group(1)) / self.units, float(match.group(2)) / self.units) if match else None

    def add_component(self, name, master, x, y):
        self.components[name] = f"- {name} {master} + PLACED ( {round(x * self.units)} {round(y * self.units)} ) N"

    def remove_component(self, name):
        for pin in list(self.pins_of[name]):
            self.disconnect(name, pin)
        del self.components[name]
        del self.pins_of[name]

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, [[], "+ USE SIGNAL"])[0].append([instance, pin])
        self.pins_of[instance][pin] = net

    def disconnect(self, instance, pin):
        net = self.pins_of[instance].pop(pin, None)
        if net is not None:
            connections = self.nets[net][0]
            connections.remove([instance, pin])
            if not connections:
                del self.nets[net]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [[]])[0] if pin not in OUTPUTS or instance == "PIN"]

    def save(self, path):
        components = "".join(f"    {item} ;\n" for item in self.components.values())
        nets = "".join(f"    - {name} {' '.join(f'( {instance} {pin} )' for instance, pin in connections)} {properties.strip()} ;\n"
                       for name, (connections, properties) in self.nets.items())
        with open(path, "w") as out:
            out.write(self.parts[0] + f"COMPONENTS {len(self.components)} ;\n" + components + "END COMPONENTS")
            out.write(self.parts[1] + f"NETS {len(self.nets)} ;\n" + nets + "END NETS" + self.parts[2])
