$stdout.sync = true

# THREAD CAP
# The deck asks for threads(8) itself. It is read from the flow's install as it stands and run in this engine, whose
# threads method gives it no more than $threads, so that the run shares the machine with others.
limit = $threads.to_i
raise "drc_die_run: threads must be a positive count, not #{$threads.inspect}" if limit < 1

define_singleton_method(:threads) do |*count|
  return super() if count.empty?
  given = [count.first.to_i, limit].min
  puts "drc_die_run: the deck asks for #{count.first} threads, it runs with #{given}"
  super(given)
end

# FLAT RUN
# The deck's call of deep is left out, so it keeps its own tiles(1000.um), one tile over either die. In deep mode the
# first latch-up check (ACTIVE.LUP.1, sized by 30 um) did not end on the bank in 45 minutes and held 25 GB, while flat
# it takes 10 minutes in 2.4 GB. Flat, every marker is also reported at its place in the die.
define_singleton_method(:deep) { puts "drc_die_run: the deck asks for deep mode, it runs flat in one tile" }

# DECK
[$deck, $in_gds].each { |path| raise "drc_die_run: no file #{path.inspect}" unless path && File.file?(path) }
raise "drc_die_run: no report file given" unless $report_file

deck = RBA::Macro::new($deck)
puts "drc_die_run: #{$deck} (#{deck.text.size} characters) on #{$in_gds}"
instance_eval(deck.text, $deck)
puts "drc_die_run: the deck ran to its end with #{threads} threads"
