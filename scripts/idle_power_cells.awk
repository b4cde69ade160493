# Kit cell models with their timing blocks and cell marks taken out

# A cell mark or a specify block makes the simulator treat a model as a
# leaf, and a leaf's pins get no activity. The specify block also drove
# the delayed_ copies of the inputs, so they are assigned here instead.

/^[ \t]*`(end)?celldefine/ {
    next
}

/^[ \t]*specify/ {
    skip = 1
}

!skip {
    print
}

/^[ \t]*endspecify/ {
    skip = 0
}

/^[ \t]*wire[ \t]+delayed_/ && !/__bar/ {
    line = $0
    gsub(/wire|[,;]/, " ", line)
    count = split(line, names, " ")
    for (i = 1; i <= count; i++) {
        port = names[i]
        sub(/^delayed_/, "", port)
        printf "\tassign %s = %s;\n", names[i], port
    }
}
