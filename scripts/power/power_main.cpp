// Workload run with one activity file per window

#include "Vpower_top.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cstdio>
#include <memory>
#include <string>

struct Window {
    std::string name;
    std::string path;
    VerilatedSaifC saif;
    bool open = false;
    bool done = false;
};

// Read +name=value from the command line
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

// Open the window's file when its flag rises, dump while open, close when it falls
static void follow(Window& window, bool active, uint64_t time) {
    if (active && !window.open && !window.done) {
        window.saif.open(window.path.c_str());
        window.open = true;
        std::printf("power_main: %s window opens at %" PRIu64 " ps\n", window.name.c_str(), time);
    }
    if (window.open) window.saif.dump(time);
    if (!active && window.open) {
        window.saif.close();
        window.open = false;
        window.done = true;
        std::printf("power_main: %s window closes at %" PRIu64 " ps\n", window.name.c_str(), time);
    }
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_top> top{new Vpower_top{context.get()}};

    // Attach both files before the first evaluation
    Window busy{"busy", plusarg(context.get(), "busy_saif")};
    Window idle{"idle", plusarg(context.get(), "idle_saif")};
    if (busy.path.empty() || idle.path.empty()) {
        std::printf("power_main: give +busy_saif=FILE and +idle_saif=FILE\n");
        return 1;
    }
    top->trace(&busy.saif, 99);
    top->trace(&idle.saif, 99);

    // Run the bench to its end
    while (!context->gotFinish()) {
        top->eval();
        follow(busy, top->busy_window, context->time());
        follow(idle, top->idle_window, context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Report a window that never closed
    for (Window* window : {&busy, &idle}) {
        if (!window->done) {
            std::printf("power_main: the %s window did not %s\n", window->name.c_str(),
                        window->open ? "close" : "open");
            return 1;
        }
    }
    return 0;
}
