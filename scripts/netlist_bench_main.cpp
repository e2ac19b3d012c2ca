// Testbench driver for netlist runs: writes SAIF over the window in which the bench counts its figures
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vflexe_slice_tb.h"
#include "Vflexe_slice_tb___024root.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vflexe_slice_tb>(context.get(), "");

    std::string saif_path;
    const char* match = context->commandArgsPlusMatch("saif=");
    if (match && *match) saif_path = std::string(match).substr(std::strlen("+saif="));

    // The SAIF time base starts at the window, so its DURATION is the window's length.
    VerilatedSaifC saif;
    bool tracing = false;
    bool traced = false;
    uint64_t window_start = 0;

    while (!context->gotFinish()) {
        top->eval();
        const bool counting = top->rootp->flexe_slice_tb__DOT__counting;
        if (!saif_path.empty() && counting && !tracing && !traced) {
            top->trace(&saif, 99);
            saif.open(saif_path.c_str());
            window_start = context->time();
            tracing = true;
        }
        if (tracing) saif.dump(context->time() - window_start);
        if (tracing && !counting) {
            saif.close();
            tracing = false;
            traced = true;
            std::printf("SAIF window %llu to %llu ps\n", (unsigned long long)window_start,
                        (unsigned long long)context->time());
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        saif.close();
        std::printf("SAIF window open at the end of the run\n");
    }
    if (!saif_path.empty() && !traced) std::printf("SAIF window never opened\n");
    top->final();
    return 0;
}
