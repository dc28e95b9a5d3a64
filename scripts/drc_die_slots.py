import fcntl
import os
import time

SIZE = 6
FOLDER = "/tmp/bct-drc-slots"


def add_arguments(parser):
    parser.add_argument("--slots", type=int, default=SIZE,
                        help="threads that the DRC runs of the whole machine hold at most (DRC_MACHINE_SLOTS)")
    parser.add_argument("--slots-dir", default=FOLDER, help="the folder of the machine's slot files")


def forward(arguments):
    return ["--slots", str(arguments.slots), "--slots-dir", arguments.slots_dir]


def _open(folder, name):
    return os.open(os.path.join(folder, name), os.O_RDONLY | os.O_CREAT, 0o666)


# Each slot is a flock on a slot file. The kernel drops it when the last descriptor of the open file closes, so the
# slots go back however their holder ends. The descriptors must be passed to the KLayout child (pass_fds), so that a
# killed Python does not free the slots of a run that goes on without it.
class Slots:
    def __init__(self, count, size=SIZE, folder=FOLDER):
        if size < 1 or not 1 <= count <= size:
            raise ValueError(f"slots: {count} slots asked of a pool of {size}")
        self.count, self.size, self.folder = count, size, folder
        self.descriptors, self.names, self.wait_s = [], [], 0.0

    def __enter__(self):
        os.makedirs(self.folder, exist_ok=True)
        try:
            os.chmod(self.folder, 0o1777)
        except PermissionError:
            pass
        clock = time.monotonic()

        # One taker at a time holds the gate until it has all its slots, so that two runs of several threads never
        # each hold part of what they need and wait on each other.
        gate = _open(self.folder, "gate")
        try:
            fcntl.flock(gate, fcntl.LOCK_EX)
            while len(self.descriptors) < self.count:
                for index in range(self.size):
                    name = f"slot{index:02d}"
                    if name in self.names:
                        continue
                    descriptor = _open(self.folder, name)
                    try:
                        fcntl.flock(descriptor, fcntl.LOCK_EX | fcntl.LOCK_NB)
                    except BlockingIOError:
                        os.close(descriptor)
                        continue
                    self.descriptors.append(descriptor)
                    self.names.append(name)
                    if len(self.descriptors) == self.count:
                        break
                else:
                    time.sleep(0.2)
        except BaseException:
            self.release()
            raise
        finally:
            os.close(gate)
        self.wait_s = time.monotonic() - clock
        return self

    def release(self):
        for descriptor in self.descriptors:
            os.close(descriptor)
        self.descriptors = []

    def __exit__(self, *error):
        self.release()

    def describe(self):
        return f"{self.count} of {self.size} in {self.folder} ({', '.join(self.names)})"
