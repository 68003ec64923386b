// Runs the testbench on a netlist and records switching activity in a window
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vldc_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string match = context.commandArgsPlusMatch(name);
    if (match.empty()) return "";
    return match.substr(std::string(name).size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string file = plusarg(*context, "saif_file");
    const std::string from_text = plusarg(*context, "saif_from_ps");
    const std::string to_text = plusarg(*context, "saif_to_ps");
    if (!file.empty() && (from_text.empty() || to_text.empty())) {
        std::fprintf(stderr, "activity: +saif_file needs +saif_from_ps and +saif_to_ps\n");
        return 2;
    }
    const uint64_t from_ps = std::strtoull(from_text.c_str(), nullptr, 10);
    const uint64_t to_ps = std::strtoull(to_text.c_str(), nullptr, 10);
    auto bench = std::make_unique<Vldc_tb>(context.get());

    // Verilator's SAIF counts every bit from zero at time zero, so a bit that
    // is high when the window opens shows one toggle too many. A one-sample
    // file taken at the opening gives those bits, and the reader subtracts them.
    std::unique_ptr<VerilatedSaifC> trace;
    uint64_t opened_ps = 0;
    uint64_t closed_ps = 0;
    bool done = file.empty();
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!trace && !done && now >= from_ps) {
            VerilatedSaifC start;
            bench->trace(&start, 99);
            start.open((file + ".start").c_str());
            start.dump(now);
            start.close();
            trace = std::make_unique<VerilatedSaifC>();
            bench->trace(trace.get(), 99);
            trace->open(file.c_str());
            opened_ps = now;
        }
        if (trace) {
            trace->dump(now);
            // The first pass has seen the bench pass, so this one ends with the window
            if (now >= to_ps) {
                trace->close();
                trace.reset();
                closed_ps = now;
                done = true;
                break;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    // A bench that ends inside the window leaves it unfinished
    if (trace) trace->close();
    bench->final();
    if (file.empty()) return 0;
    if (!done) {
        std::printf("ACTIVITY window %llu to %llu ps not reached\n",
                    static_cast<unsigned long long>(from_ps), static_cast<unsigned long long>(to_ps));
        return 1;
    }
    std::printf("ACTIVITY window %llu %llu\n", static_cast<unsigned long long>(opened_ps),
                static_cast<unsigned long long>(closed_ps));
    return 0;
}
